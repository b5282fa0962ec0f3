# Tool commands and their own options, which the flow's make file names by these variables

SYNTH         := gatesyn
SYNTH_RUN      = $(SYNTH) tools/synth.tcl
PNR           := laypnr
PNR_RUN        = $(PNR) -exit
PNR_HOOKS     := tools/hooks
