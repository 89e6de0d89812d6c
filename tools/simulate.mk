# SIMULATION
# Four-state simulation of a file list; the simulator exits 1 on $error.
# $(call simulate,file list,top,log)
define simulate
$(SIM_EXE) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
endef
