# SIMULATION
# Four-state simulation of a file list; the simulator exits 1 on $error.
# $(call simulate,file list,top,log)
define simulate
$(SIM_EXE) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
endef

# A gate-level netlist with the kit's cell models, which run from X without their
# specify blocks. Threads are pinned because the machine is shared.
# $(call simulate_netlist,file list,top,log)
define simulate_netlist
$(SIM_EXE) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1
endef

# A gate-level netlist in two states, the named module starting from random values, for
# netlists that the testbench cannot bring out of X. The testbench judges the run.
# $(call simulate_random_start,file list,top,log,module,seed,plusargs)
define simulate_random_start
$(SIM_EXE) sim -f $(1) --top $(2) --seed 1 -nospecify --two-state=random:$(5) --two-state-module $(4) \
  --threads $(THREADS) --build-threads $(THREADS) $(6) > $(3) 2>&1
endef

# The RTL testbench, whose 1 ps steps need a finer precision than the kit's models give.
# $(call simulate_bench,file list,top,log,plusargs)
define simulate_bench
$(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps $(4) > $(3) 2>&1
endef
