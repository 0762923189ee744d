yosys -import
source flow/synth_kit.tcl
set design $::env(DESIGN)
set out $::env(FLOW_BUILD)

# ELABORATION
set includes {}
foreach dir $::env(RTL_INCLUDES) {
  lappend includes -I $dir
}
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$includes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS BY MODULE
# The stock full-adder map is left out and ABC maps the adders itself, which was faster on
# ASAP7 at this size. Carry chains use the Kogge-Stone prefix for the same reason.
set prefix_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# The second pass (SYNTH_NORDFF=1) keeps every register where the RTL has it, instead of merging
# the register ahead of a ROM into its read port. synth_merge.py takes seq_gen from that pass.
set generic_options {}
if {$::env(SYNTH_NORDFF)} {
  set generic_options -nordff
}
synth -top $design -noabc -booth {*}$generic_options -extra-map $prefix_map -run :check
# Each module is mapped on its own below, so a constant that reaches a module through a port would
# stay as buffers, inverters and gates whose inputs are all tied (run 012: 78 such cells, one
# inverter of a tie driving 25 loads that no repair sees, since timing treats the net as a
# constant). opt_hier carries constants and unused outputs across the module boundaries first.
opt_hier
opt
opt_clean -purge

# Registers are named after the wires they drive, so that equivalence can pair them.
splitnets
yosys rename -wire t:*DFF*

# FLIP-FLOPS
# Registers map to the LVT flops without DFFHQx4, which has no scan twin, so that the floorplan
# can swap every one for an SDFH cell.
dfflibmap -liberty [lsearch -inline $slow_libs *SEQ_LVT_SS*] {*}$dont_use
opt
setundef -zero

# CHECKPOINT
# ABC maps each module in a process of its own (flow/synth_map.tcl), so the modules are listed.
if {$::env(SYNTH_NORDFF)} {
  write_rtlil $out/1_generic_nordff.il
  exit
}
write_rtlil $out/1_generic.il
tee -q -o $out/1_modules.txt select -list-mod A:blackbox %n
set file [open $out/abc.constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
