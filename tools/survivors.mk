# ----------------------------------------------------------------------------
# survivors.mk : simulator command of the survivor runs
# ----------------------------------------------------------------------------

# Four runs go side by side with one thread each, and the script appends
# the file list, top and run.
SURVIVORS_JOBS        := 4
SURVIVORS_SIM_COMMAND := $(SIMULATOR) sim --seed 1 --threads 1 --build-threads 1
