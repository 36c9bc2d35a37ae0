# Yosys synthesis of one level, flat below it
yosys -import
source flow/setup.tcl

set rtl_files $::env(RTL_FILES)
set black_boxes [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : ""}]
file mkdir $level_dir

# kit cells and the register file as black boxes
set ss_libs [corner_libs ss]
foreach lib [concat $ss_libs [list $macro_lib]] {
  read_liberty -lib -overwrite $lib
}

# elaboration
set slang_args [list --top $level --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $level


# coarse, with hierarchy
synth -top $level -run :fine

# Cell counts by module come from a quick mapping of the hierarchical
# design. The netlist itself is mapped flat, further below.
design -save coarse
set lib_args {}
foreach lib $ss_libs {
  lappend lib_args -liberty $lib
}
set synth_dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend synth_dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline $ss_libs *SEQ_LVT*]
synth -top $level -run fine:check -noabc
dfflibmap -liberty $seq_lib {*}$synth_dont_use_args
abc {*}$lib_args {*}$synth_dont_use_args
opt_clean -purge
tee -o $level_dir/synth_stat_modules.txt stat {*}$lib_args -liberty $macro_lib
design -load coarse

# flat generic gates, without the adder cell map
flatten
opt -purge
synth -top $level -run fine:check -noabc
opt -purge

# Flops are named after the RTL register bit they hold, so that equivalence
# and scan can find them.
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $seq_lib {*}$synth_dont_use_args
opt

# ABC maps LVT and SLVT for the least delay it can reach, with no target.
# Its model has no wires, so a target at the 909 ps period would let it relax
# the bank ALU loop, which is already the longest path once placed.
set constraint_file $level_dir/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell [lindex $min_buffer 0]"
puts $file "set_load 3.898"
close $file
if {$level eq "bank_partition"} {
  abc -script flow/abc_delay.script -constr $constraint_file {*}$lib_args {*}$synth_dont_use_args
} else {
  # The least-delay script gives the top a third more cells (70,858 against
  # 53,244), so its default script recovers area. Its target is set 300 ps
  # inside the period for the wires across the spine: at 750 ps ABC flattened
  # the return stage's prefix adders into ripple chains (+15 ps before
  # placement, +89 ps at 600 ps, with the same cell count).
  abc -D 600 -constr $constraint_file {*}$lib_args {*}$synth_dont_use_args
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$min_buffer

# reports and netlist
tee -o $level_dir/synth_check.txt check -assert -mapped
tee -o $level_dir/synth_stat.txt stat {*}$lib_args -liberty $macro_lib
# slang copies a black box's generate-scope constants onto its instances as
# parameters, which no later tool reads; the block has no parameter of its own
foreach module $black_boxes {
  set dump_file $level_dir/black_box_cells.il
  tee -q -o $dump_file dump t:$module
  set file [open $dump_file]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [read $file]] {
    lappend names $name
  }
  close $file
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

write_verilog -noattr -noexpr -nohex -nodec $level_dir/synth.v
