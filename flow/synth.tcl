# pst synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the kit cells and macros that the RTL instantiates
setattr -set keep 1 t:*_ASAP7_75t_* t:fakeram*

# Map register arrays to flops
# The frontend reads each unpacked array as a memory. Left to synth, the
# memory passes join its words into wider ones and drop constant bit lanes,
# so the flops take a new word's name and bit number, which no longer pair
# with the RTL's register.
memory_collect
memory_map

# Elaborate and optimize
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
  keep_hierarchy
  synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine {*}$synth_args
} else {
  synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Keep load enables in the root-gated units
# A leaf gate behind a root gate would put two gates and two trees in one
# clock path, more than the insertion budget holds. The root gate stops
# these units between bursts, so leaf gates are only inferred in the
# always-on logic.
set root_gated {w:clk_tbuf w:clk_stokes %u w:clk_loop %u w:clk_cache %u %co1:+[C,CLK] t:$_*DFF* %i}
select -assert-min 1000 {*}$root_gated
tee -o $::env(REPORTS_DIR)/synth_root_gated.txt select -count {*}$root_gated
dffunmap -ce-only {*}$root_gated

# Gate registers that share a load enable
# The test enable is tied low here and joined to scan_en by the scan swap.
clockgate -pos $::env(PST_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(PST_CLOCK_GATE_MIN_FLOPS)

# Map flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
# Map for delay against the logic budget
# ABC's area recovery otherwise relaxes every path to the slowest one in
# the design, so each mapping round is given the budget as a constraint.
# Where the budget cannot be met, every path is relaxed to the best delay
# that the round reaches, so the rounds (PST_ABC_ROUNDS) set the timing of
# the whole netlist.
set abc_delay $::env(PST_ABC_DELAY)
set abc_script $::env(OBJECTS_DIR)/abc_delay.script
set script [open $abc_script w]
puts $script "&get -n\n&st\n&dch\n&nf -D $abc_delay"
for {set round 0} {$round < $::env(PST_ABC_ROUNDS)} {incr round} {
  puts $script "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf -D $abc_delay"
}
puts $script "&put\nbuffer -c\ntopo\nstime -c\nupsize -c -D $abc_delay\ndnsize -c -D $abc_delay\nstime -c"
close $script
abc {*}[lreplace $abc_args 1 1 $abc_script]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
