# ============================================================================
# unit_size.tcl  Unit-level synthesis for cell and flip-flop counts
# ============================================================================

yosys -import

set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set work        $::env(UNIT_SIZE_WORK)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib $stdcell_lib
read_liberty -lib $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy \
    --top limestone {*}[lsort [glob $::env(UNIT_SIZE_RTL)/*.v]]
hierarchy -check -top limestone

# ----------------------------------------------------------------------------
# Registers kept as in the flow
# ----------------------------------------------------------------------------
yosys proc -norom
if {$::env(UNIT_SIZE_KEEP)} {
    setattr -set keep 1 t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce t:\$dffsr t:\$aldff
}

# ----------------------------------------------------------------------------
# One level of hierarchy, the units below the top
# ----------------------------------------------------------------------------
# Every module but the top is flattened in place, so each top-level instance
# holds its whole unit.
flatten limestone %n
hierarchy -top limestone
synth -top limestone -nofsm -run coarse:

# ----------------------------------------------------------------------------
# Mapping as in the flow
# ----------------------------------------------------------------------------
opt -purge
techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap -liberty $stdcell_lib -dont_use sg13g2_dfrbp_2
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib \
    -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 \
    -dont_use sg13g2_dfrbp_2 -D 7518
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -q -o $work/stat.json stat -json -liberty $stdcell_lib
select limestone
write_json -selected $work/top.json
