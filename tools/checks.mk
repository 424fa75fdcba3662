# ============================================================================
# checks.mk : simulator and layout tool calls of the own checks
# ============================================================================

CHECK_SIMULATOR ?= poppy
CHECK_LAYOUT    ?= laypnr

# $(call check_session,SCRIPT,LOG): a Tcl check in the place-and-route tool,
# which reads DEF, Liberty, SDC and SPEF with OpenROAD's commands
check_session = timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) -exit -no_init -no_splash \
                    -threads $(CHECK_THREADS) $(1) > $(2) 2>&1

# $(call four_state_run,FILES,TOP,LOG,OPTIONS): compiles and runs a testbench
# in four states. Cell models run without their specify blocks, so a netlist
# starts from X and shifts without timing checks.
four_state_run = timeout $(CHECK_TIMEOUT) $(CHECK_SIMULATOR) sim -nospecify --threads $(CHECK_THREADS) \
                     --timescale 1ns/1ps $(4) $(1) --top $(2) > $(3) 2>&1
