# Synthesis: RTL of design.json to an ASAP7 netlist at the slow corner
yosys -import

set design_json $::env(DESIGN_JSON)
set out_dir $::env(OUT_DIR)
source $::env(GRADE_DIR)/grade.tcl

set design [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(design.get("inc") or []))
print(" ".join(design.get("defines") or []))
} $design_json]
lassign [split $design "\n"] top files includes defines

# Cells of the kit that the RTL instantiates (clock gates, fakerams) stay black boxes.
set lvt_libs [lsearch -all -inline $grade_libs(SS) *_LVT_*]
foreach lib [concat $lvt_libs $grade_macro_libs] {
  read_liberty -lib -overwrite $lib
}

set slang_args [list --top $top]
foreach dir $includes {
  lappend slang_args -I $dir
}
foreach define $defines {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# Register arrays become one row of flops per element under the RTL's
# names. Left to synth, the memory pass packs four discard walkers into one
# row and folds FIFO read pointers into unnamed flops, and sign-off's RTL
# comparison then pairs flops with the wrong elements (run 006).
memory -nowiden

synth -top $top -flatten -run :fine
opt -full
synth -top $top -run fine:check -noabc

# Flops keep their RTL names, one bit each, for a quick equivalence proof.
splitnets
yosys rename -wire t:*DFF*

# DFFHQx4 has no scan twin, so every flop becomes a DFFHQN that scan swaps for SDFH.
set seq_lib [lsearch -inline $lvt_libs *SEQ_LVT*]
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFL* -dont_use DFFASRHQN*

set dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* $::env(EXTRA_DONT_USE)]
set abc_args [list -D $::env(CLOCK_PS)]
foreach lib [lsearch -all -inline -not $lvt_libs *SEQ_LVT*] {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  if {$cell ne ""} {
    lappend abc_args -dont_use $cell
  }
}
abc {*}$abc_args

opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -noinit -mapped

set stat_args {}
foreach lib [concat $lvt_libs $grade_macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
