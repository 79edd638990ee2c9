# ------------------------------------------------------------------------------
# glitch_targets.toml    glitch power targets of each level
# ------------------------------------------------------------------------------

# Each level's glitch power may be at most half of its release 1.7 figure
# (run 63, mean of three draws). Two levels also bound the sign-off figure
# with glitches. The glitch check of flow/glitch.mk reads this file.

[turtledove_exc]
release_glitch_mw  = 5.020
with_glitch_max_mw = 30.0

[turtledove_exc_eco]
release_glitch_mw  = 5.020

[turtledove_exc_eco2]
release_glitch_mw  = 5.020

[turtledove_exc_compact]
release_glitch_mw  = 5.072

[turtledove_exc_fast]
release_glitch_mw  = 4.960
with_glitch_max_mw = 33.0

[turtledove_exc_mem]
release_glitch_mw  = 5.056
