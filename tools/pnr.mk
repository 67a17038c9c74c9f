# place and route (laypnr); a stage script runs with the pinned thread count
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# laypnr's hold repair by default also pads ends that already meet the hold
# margin, which took 4,045 hold buffers at the top's global route for 200
# ends that missed it (run R12), and padded the slice's link inputs 18 to
# 40 ps past its margin (R18). -hold_missed_only pads only those ends, at
# both levels since R19.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# timer settings that the routed stages take from the clock tree on
export TIMER_SETTINGS = tools/timer.tcl

# extraction of the routed layouts
# laypnr's extractor spreads each wire's capacitance along resistors of about
# 50 ohm, where sign-off's lumps it at the wire's ends, which made sign-off
# read the top's long clock branches up to 11 ps slower at FF (R21). OpenROAD's
# extractor, on the DEF with the kit's rules, writes sign-off's SPEF exactly.
EXTRACTOR = openroad
export EXTRACT_RUN = $(EXTRACTOR) -no_init -no_splash -threads $(THREADS) -exit
