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
