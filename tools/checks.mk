# Tool invocations of the project's own checks

# A layout script with a log of its own, keeping the tool's exit code:
# $(1) is the script, $(2) the log, $(3) further variables.
layout_check = env $(LAYOUT_ENV) $(3) $(PIN) laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1

# A four-state simulation with the cells' timing off, keeping the exit code:
# $(1) is the file list, $(2) the top, $(3) plusargs, $(4) the log.
simulate = $(PIN) poppy sim -f $(1) --top $(2) --seed 1 -nospecify $(3) > $(4) 2>&1

# Many runs of one compile, four-state with the cells' timing off: $(1) is
# the file list, $(2) the top, $(3) a file of plusargs with one run a line,
# $(4) a folder that gets, for the run on line N (from 1), its standard
# error and output as N.log and its exit code as N.status, $(5) the log of
# the whole batch. The status is the batch's, which stays 0 where a bench
# ends with BENCH FAIL, so every run must be judged by its files.
simulate_batch = ( rm -rf $(4) $(4).batch && mkdir -p $(4) && \
    $(PIN) poppy batch --plain -f $(1) --top $(2) --seed 1 -nospecify --lanes $(3) \
        --out $(4).batch -j $(THREADS) --timeout 900 > $(5) 2>&1; status=$$?; \
    for row in $$(ls $(4).batch/rows 2>/dev/null); do \
        cat $(4).batch/rows/$$row/stderr $(4).batch/rows/$$row/stdout > $(4)/$$((row + 1)).log; \
    done; \
    awk '$$2 == "V" && $$3 == "EXIT" && $$4 ~ /^status=/ { sub("status=", "", $$4); print $$4 > "$(4)/" ($$1 + 1) ".status" }' \
        $(4).batch/records.txt 2>/dev/null; \
    rm -rf $(4).batch; exit $$status )
