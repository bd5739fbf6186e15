# ----------------------------------------------------------------------------
# trace.mk : simulator command of the port trace check
# ----------------------------------------------------------------------------

# Three runs go side by side with one thread each, and the script appends
# the file list, top, run and trace file.
TRACE_JOBS        := 3
TRACE_SIM_COMMAND := $(SIMULATOR) sim --seed 1 --threads 1 --build-threads 1
