PNR ?= laypnr -exit -no_splash -threads $(NUM_CORES) -log
