# ============================================================================
# synth_keep.tcl  Registers kept apart and named through synthesis
# ============================================================================

# Register cells
# Each SRAM wrapper launches its own BIST bus from registers next to the
# macro, and lanes hold equal pipeline registers. Flat synthesis merged them
# into one set a memory, which drove the BIST bus of eight macros across the
# die and left 414 RTL registers without a partner for the proof. Every
# register cell is kept, so none is merged, dropped or recoded. Case tables
# stay logic rather than ROMs, whose read ports would absorb and rename the
# registers behind them.
yosys proc -norom
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$sdff} {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce} {t:$dffsr} {t:$aldff}
