# ---------------------------------------------------------------
# layout.mk  Place-and-route and picture tool invocations
# ---------------------------------------------------------------

LAYOUT_THREADS ?= 8

# $(call layout_run,SCRIPT,LOG)
layout_run  = laypnr -threads $(LAYOUT_THREADS) -no_splash -log $(2) -exit $(1) > /dev/null \
              || { tail -n 20 $(2); exit 1; }

# $(call picture_run,SCRIPT,LOG) reads DEF, since the picture tool cannot read the layout database
picture_run = QT_QPA_PLATFORM=offscreen openroad -threads $(LAYOUT_THREADS) -no_splash -log $(2) -exit $(1) \
              > /dev/null || { tail -n 20 $(2); exit 1; }

# The top's ECO stage takes its repair rounds from this file (tools/README.rst, section 5)
ECO_REPAIR := tools/eco_repair.tcl

# The route stages read the overflow after repair from the router's messages with this file
export ROUTE_OVERFLOW := tools/route_overflow.tcl

include flow/flow.mk

# Flat timing of the top with its lanes. The router's timer takes the same script as the
# open one, reads the flat design several times faster and times registers behind clock
# gates whose test enable is held at 1, which the open timer leaves unclocked in shift mode.
FLAT_TIMER ?= laypnr -threads $(FLAT_THREADS) -no_splash -exit

# $(call picture_lit_run,SCRIPT,LOG) as picture_run, with the viewer's selection commands,
# which need the graphical mode even when drawing offscreen
picture_lit_run = QT_QPA_PLATFORM=offscreen openroad -gui -threads $(LAYOUT_THREADS) -no_splash -log $(2) -exit $(1) \
              < /dev/null > /dev/null || { tail -n 20 $(2); exit 1; }
