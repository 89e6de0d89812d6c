IR map summaries
================

Each ``*-summary.rpt`` here is a copy of ``build/ir/summary.rpt``, which ``make
ir-maps`` writes (``scripts/ir_maps.py``, from the maps of ``scripts/ir_drop.tcl``). The
file's name gives the run; the run records name the file. They are generated files and
are not edited.
