# RELEASE 2.0 SIMULATIONS
# The two-lane bench, gate check, comparison and mutant runs. A sign-off run shares the machine, so at most four
# simulations run at once. mk/2l*.mk and tools/lp_compare.mk are read after this file, so their variables are named
# here only inside recipes.
L2_SIM_JOBS := 4
L2_SIM_TIMEOUT := 120
L2_SIM_PERIOD := 0.888889
L2_SIM := poppy sim --top hopak_mmt_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1

# Argument: run list, one simulation a line as folder, test, case, source folder, cases folder and the bind files.
# A case other than the test's name is passed on as +case. The exit code goes into CASE.status beside CASE.log, and a
# run past the time-out ends with code 124.
define l2_simulate
	@test -s $(1) || { echo "$@: $(1) lists no run"; exit 1; }
	@while read folder test name source cases binds; do rm -f $$folder/$$name.log $$folder/$$name.status; \
	  mkdir -p $$folder; for file in tests/cell_models.sv $$binds $$source/rtl/hopak_mmt.sv \
	  $(addprefix $$source/,$(LP_COMPARE_BENCH)); do \
	    test -r $$file || { echo "$@: cannot read $$file"; exit 1; }; done; done < $(1)
	@xargs -P $(L2_SIM_JOBS) -L 1 sh -c 'folder=$$0 test=$$1 name=$$2 source=$$3 cases=$$4; shift 4; \
	  case_name=; test "$$name" = "$$test" || case_name=+case=$$name; \
	  timeout -k 10 $(L2_SIM_TIMEOUT) $(L2_SIM) tests/cell_models.sv $$source/rtl/*.sv $$source/rtl/models/*.sv \
	  $(addprefix $$source/,$(LP_COMPARE_BENCH)) "$$@" +test=$$test $$case_name +period_ns=$(L2_SIM_PERIOD) \
	  +cases=$$cases > $$folder/$$name.log 2>&1; echo $$? > $$folder/$$name.status' < $(1)
endef
