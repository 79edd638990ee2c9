# ------------------------------------------------------------------------------
# tools.mk    commands and options of the team's tools
# ------------------------------------------------------------------------------

export THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTHESIS       = gatesyn tools/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT          = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_LOG      = -log

# A constraint that names nothing is only a warning in the layout tool, so the
# flow looks for these messages in each stage's log.
LAYOUT_LOG_FAILURES = STA-0101|STA-0138|STA-0349|STA-0351|STA-0354|STA-0355|STA-0361|STA-0363|STA-0366|STA-0471|STA-9736

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIMULATOR       = poppy
EQUIVALENCE     = eqcheck
