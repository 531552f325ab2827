# synthesis, layout, simulation and equivalence commands for the Makefile

THREADS ?= 8

# synthesis: script, output folder, LANES, constraints, sources
SYNTHESIS = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version

# layout stages are the team's Tcl, run by the router
ROUTER = laypnr -no_init -exit -no_splash -threads $(THREADS)
ROUTER_LOG = -log
ROUTER_VERSION = laypnr -version
export REPAIR_HOOK := tools/repair_hook.tcl
export ECO_HOOK := tools/eco_hook.tcl

# pictures come from the open viewer, which reads the router's DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# equivalence of the last flow netlist with the RTL
EQUIVALENCE = bash tools/equivalence.sh

# sign-off
SIGNOFF = signoff
