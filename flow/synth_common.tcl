yosys -import

set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

# slow corner libraries, first vt gives the flops
set libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set flop_lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_*.lib] 0]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_2048x39.lib]

# DFFHQx4 has no scan twin, and the scan swap needs every flop to be a DFFHQN
set dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS) DFFHQx4_ASAP7_75t_*] {
  lappend dont_use -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set stat_args [concat $lib_args {*}[lmap lib $macro_libs {list -liberty $lib}]]

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# rtl
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top ubr -G EQ_TAPS=$::env(EQ_TAPS)]
foreach cell {fakeram_256x64 fakeram7_2048x39} {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top ubr

# the macros stay even while their read data is unused, so the floorplan
# always sees all eight
setattr -set keep 1 t:fakeram_256x64 t:fakeram7_2048x39

# Every flip-flop is named after its own RTL register bit, in its own unit,
# and mapped to its cell before the generic passes, so that the netlist
# holds the RTL's registers one for one under their names:
# - arrays are mapped to word registers at once: later, memory passes drop
#   constant bits and widen words, and the bits are then named by their new
#   position (a0_q[0][0] held the RTL's a0_q[0][1]);
# - after flattening, a net takes the alphabetically first of its names, so
#   a register was named after the top-level wire it drives
#   (carrier_det_ref for u_carrier.ref_i_q);
# - a register whose next state is constant (bit 0 of the odd reference
#   levels) was removed, and the RTL's register, which starts from any
#   state in the proof, then had no partner.
# The kit's flip-flops are plain D types, so enables and synchronous resets
# stay as gates in front of them whichever step maps them.
proc name_registers {} {
  global flop_lib dont_use
  set ff_types {$dff $adff $dffe $adffe $sdff $sdffe $sdffce $dffsr $dffsre $aldff $aldffe}
  yosys proc
  memory_collect
  memory_map
  simplemap {*}[lmap type $ff_types {string cat t: $type}]
  yosys rename -wire t:\$_*DFF*
  dfflibmap -liberty $flop_lib {*}$dont_use
  select -assert-none t:\$_*DFF* t:\$_*DLATCH*
}

proc coarse_and_fine {synth_args} {
  if {$::env(SYNTH_BOOTH)} {
    lappend synth_args -booth
  }
  name_registers
  synth -top ubr -noabc {*}$synth_args
  chformal -remove
  delete t:\$print
  opt -purge
}

# flops named after their registers, one bit each, for the equivalence
# proof; then flops and gates, with no adder map
proc map_to_cells {} {
  global out lib_args dont_use flop_lib
  splitnets
  yosys rename -wire t:*DFF*
  dfflibmap -liberty $flop_lib {*}$dont_use
  opt
  setundef -zero

  set constr [open $out/abc.constr w]
  puts $constr "set_driving_cell BUFx2_ASAP7_75t_[string map {VT {}} [lindex $::env(SYNTH_VT) 0]]"
  puts $constr "set_load 3.898"
  close $constr
  switch $::env(SYNTH_ABC) {
    delay {
      # yosys's own script: delay target first, then area recovery and sizing
      abc {*}$lib_args {*}$dont_use -constr $out/abc.constr -D $::env(SYNTH_DELAY_PS)
    }
    speed {
      abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $out/abc.constr
    }
    balanced {
      # one round of the speed script's balancing, then mapping and sizing
      # against the delay target
      set target "-D,$::env(SYNTH_DELAY_PS)"
      set script "+&get,-n;&st;&dch;&nf,$target;&st;&syn2;&if,-g,-K,6;&synch2;&nf,$target;&put;"
      append script "buffer,-c;upsize,-c,$target;dnsize,-c,$target"
      abc -script $script {*}$lib_args {*}$dont_use -constr $out/abc.constr
    }
    default {
      error "SYNTH_ABC is $::env(SYNTH_ABC), expected delay, speed or balanced"
    }
  }
  opt_clean -purge
}
