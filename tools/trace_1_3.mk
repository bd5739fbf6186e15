# ----------------------------------------------------------------------------
# trace_1_3.mk : simulator command of the 1.3 transfer trace check
# ----------------------------------------------------------------------------

# Four runs go side by side with one thread each, and the script appends
# the file list, top, run and trace file.
TRACE_13_JOBS        := 4
TRACE_13_SIM_COMMAND := $(SIMULATOR) sim --seed 1 --threads 1 --build-threads 1
