PNR ?= laypnr -exit -no_splash -threads $(NUM_CORES) -log

# laypnr's tree builder aims at 1.5 times the library's clock slew with a load ratio of 0.9 (0.6 is its
# default), so that leaf buffers fill up to the fanout limit. OpenROAD's builder has no such option.
export CTS_ARGS ?= -load_ratio 0.9
