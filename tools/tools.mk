# Tool invocations

THREADS ?= 4

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Layout, a script of OpenROAD commands
LAYOUT = laypnr -exit -threads $(THREADS)

# Equivalence of the layout netlist against the RTL
EQUIVALENCE = python3 tools/equivalence_job.py --threads $(THREADS)

# Four-state simulation: $(SIMULATE) TOP FILE_LIST [INCLUDE_DIR | +PLUSARG ...]
SIMULATE = tools/simulate.sh --threads $(THREADS)

# The same for a netlist with the kit's cell models, their timing left out
SIMULATE_GATES = tools/simulate.sh --threads $(THREADS) --gates
