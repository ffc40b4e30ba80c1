THREADS := 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim
EQUIV := eqcheck
EQUIV_JOB := tools/hooks/equiv.sh
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
