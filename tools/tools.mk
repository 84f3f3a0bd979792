# Tool invocations

THREADS ?= 4

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Layout, a script of OpenROAD commands
LAYOUT = laypnr -exit -threads $(THREADS)

# Equivalence of the layout netlist against the RTL
EQUIVALENCE = python3 tools/equivalence_job.py --threads $(THREADS)
