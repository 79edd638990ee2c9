# ------------------------------------------------------------------------------
# tools.mk    commands and options of the team's tools
# ------------------------------------------------------------------------------

export THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTHESIS       = gatesyn tools/synth.tcl

# A constraint that synthesis cannot read is only a warning there, and the
# netlist is then built for area alone.
SYNTH_LOG_FAILURES = SDC-002|no path is timed

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT          = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_LOG      = -log

# A constraint that names nothing is only a warning in the layout tool, so the
# flow looks for these messages in each stage's log.
LAYOUT_LOG_FAILURES = STA-0101|STA-0138|STA-0349|STA-0351|STA-0354|STA-0355|STA-0361|STA-0363|STA-0366|STA-0471|STA-9736

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call simulate,TOP,PARAMETERS,FILES,PLUSARGS) compiles and runs in one step,
# four-state, and exits non-zero on $error, $fatal or a failed assertion.
simulate        = poppy sim --top $(1) $(addprefix -G,$(2)) --timescale 1ns/1ps -DFUNCTIONAL \
                  --seed 1 --threads 1 $(3) $(4)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIVALENCE     = bash tools/equivalence.sh
EQUIV_BUDGET_S ?= 900

# ------------------------------------------------------------------------------
# Power replay
# ------------------------------------------------------------------------------

# $(call simulate_beside,TOP,SECOND_TOP,FILES,PLUSARGS) runs as simulate, with
# a second top module beside the testbench
simulate_beside = $(call simulate,$(1) --top $(2),,$(3),$(4))

POWER_REPLAY    = tools/power_replay.tcl
# The replay's log line that gives the clock edges played with delays and the
# edges of the whole file
POWER_REPLAY_SAMPLE = With delays:
