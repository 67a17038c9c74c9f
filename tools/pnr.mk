# place and route (laypnr); a stage script runs with the pinned thread count
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
