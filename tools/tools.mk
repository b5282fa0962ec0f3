# Tool commands and their own options, which the flow's make file names by these variables

SYNTH         := gatesyn
SYNTH_RUN      = $(SYNTH) tools/synth.tcl
PNR           := laypnr
PNR_RUN        = $(PNR) -exit
PNR_HOOKS     := tools/hooks

# Simulation of the bench in four states: file list, top, seed, extra options
SIM_RUN = poppy sim -f $(1) --top $(2) --seed $(3) --threads 2 --build-threads 2 $(4)

# Verdict of one bench run in the simulator, a shell condition on its log. It reads the whole log,
# because poppy prints warnings of its own after the bench's last line.
SIM_PASSED = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# Equivalence of a level's final netlist with its RTL: level, netlist; sources, boxes and macro
# views come in the environment
EQUIV_RUN = tools/equiv.sh
