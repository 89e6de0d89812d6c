IR map summaries
================

Each ``*-summary.rpt`` here is a copy of ``build/ir/summary.rpt``, which ``make
ir-maps`` writes (``scripts/ir_maps.py``, from the maps of ``scripts/ir_drop.tcl``). The
file's name gives the run; the run records name the file. They are generated files and
are not edited.

Each ``*-results.tsv`` joins the per-window results that ``make ir-maps`` writes
(``build/ir/<window>/lane_results.tsv`` and ``estampie_results.tsv``) under one header,
with the worst drop of every instance on both rails. A summary of a run made with
``IR_SRAM_POWER=fixed IR_OUT=build/ir_fixed`` is named ``*-fixed-sram-summary.rpt``.
