tb/estampie_ref_pkg.sv
tb/estampie_tb.sv
