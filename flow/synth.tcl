# ============================================================================
# synth.tcl : Yosys synthesis of txarb with register names kept
# ============================================================================

# The stock preamble reads the Liberty files and builds the ABC and dont_use
# arguments that the steps below share.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Coarse and fine synthesis, flat
# ----------------------------------------------------------------------------
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Each flip-flop is split to one bit and named after the wire that it drives,
# so the netlist's registers carry the RTL names that equivalence matches.
splitnets
renames -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
    extract_fa
    techmap -map $::env(ADDER_MAP_FILE)
    techmap
    opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
