# Synthesis

yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set period $::env(CLOCK_PERIOD_PS)

# Read cells and macros
foreach lib $::env(LIBS_SLOW) {
  read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# Read the RTL
set slang_args [list --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $design]
foreach module [concat smx_clock_gate $::env(HARD_MODULES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Map the clock gate wrapper
techmap -map $::env(FLOW_DIR)/smx_clock_gate_map.v
hierarchy -top $design

# Map arrays to registers one entry a word
# Left to synth, memory_share merges the write ports of neighbouring entries
# into one wide port, which packed two entries of the block buffer's
# beat_close into one word, so its registers lost their RTL names.
yosys proc
memory -nowiden

# Build generic logic
synth -top $design -noabc -booth -extra-map $::env(LCU_MAP_FILE)
chformal -remove
delete t:\$print

# Name flops after their registers
yosys rename -wire
opt -purge

# Map flops
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}
set seq_args {}
foreach lib $::env(SYNTH_SEQ_LIBS) {
  lappend seq_args -liberty $lib
}
dfflibmap {*}$seq_args {*}$dont_use_args
opt

# Map logic for delay
setundef -zero
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
abc -D $period -script $::env(FLOW_DIR)/abc.script -constr $constraint_file {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# Report cells per unit
tee -o $out/synth_stat.txt stat {*}$lib_args
tee -q -o $out/synth_stat.json stat -json {*}$lib_args

# Keep synchronizer flops off the scan chains
foreach module $::env(NOSCAN_MODULES) {
  setattr -set scan_exclude 1 "$module/*" "$module\$*/*"
}

# Flatten and write
flatten
opt_clean -purge
insbuf -buf {*}$::env(FEEDTHROUGH_BUFFER)
tee -q -o $out/noscan.txt select -list a:scan_exclude
check -assert -mapped
tee -o $out/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec -defparam $out/1_synth.v

# Drop the hardened tiles' parameters, which their views do not take
exec sed -i {/^ *defparam /d} $out/1_synth.v
