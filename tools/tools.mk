THREADS := 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim
EQUIV := eqcheck
EQUIV_JOB := tools/hooks/equiv.sh
ROUTE_SETTINGS := tools/hooks/route_settings.tcl
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Simulator file-list words, so that project rules hold none of its options
SIM_FILES := -f
SIM_LIBRARY := -v
SIM_TOP := --top
