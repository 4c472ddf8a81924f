# Tool invocations of the project's own checks

# A layout script with a log of its own, keeping the tool's exit code:
# $(1) is the script, $(2) the log, $(3) further variables.
layout_check = env $(LAYOUT_ENV) $(3) $(PIN) laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1

# A four-state simulation with the cells' timing off, keeping the exit code:
# $(1) is the file list, $(2) the top, $(3) plusargs, $(4) the log.
simulate = $(PIN) poppy sim -f $(1) --top $(2) --seed 1 -nospecify $(3) > $(4) 2>&1
