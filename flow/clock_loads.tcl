# The clock network and the cells whose outputs drive nothing, read from
# the database alone. Sourced by the metal-only ECO stage and by the clock
# load check.
#
# The network is walked from the clk port through every buffer, inverter,
# delay cell and clock gate that an input pin of which sits on a clock net.
# Registers and macros end it. Any other cell on a clock net stops the walk
# with an error, so that a cell kind this file does not know is never
# passed over.

proc clock_cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return repeater
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    return register
  }
  return unknown
}

# signal inputs on a net, and whether anything reads the net at all
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# signal outputs of an instance
proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [$iterm getIoType] eq "OUTPUT"
        && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# A dict of the network's cells, by name, each {kind role input_net
# output_nets}. The role is
#   drives      an output net with at least one load
#   unloaded    output nets, none of them with a load
#   dummy_load  no output net at all: a cell placed as a load
# Registers and macros are counted, not listed.
proc clock_network {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clk port or no net on it"
  }
  set cells [dict create]
  set ::clock_sinks [dict create register 0 macro 0]
  set queue [list [$port getNet]]
  set seen [dict create [[$port getNet] getName] 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [clock_cell_kind [$inst getMaster]]
      switch $kind {
        register - macro {
          dict incr ::clock_sinks $kind
          continue
        }
        unknown {
          fail "clock net [$net getName] reaches [$inst getName] ([[$inst getMaster] getName]), a cell that is neither a repeater, a clock gate, a register nor a macro"
        }
      }
      set name [$inst getName]
      if {[dict exists $cells $name]} {
        fail "$name has more than one input on the clock network"
      }
      set outputs {}
      set loaded 0
      foreach output [signal_outputs $inst] {
        set out [$output getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend outputs [$out getName]
        if {[net_loads $out]} {
          incr loaded
        }
        if {![dict exists $seen [$out getName]]} {
          dict set seen [$out getName] 1
          lappend queue $out
        }
      }
      if {$loaded} {
        set role drives
      } elseif {[llength $outputs]} {
        set role unloaded
      } else {
        set role dummy_load
      }
      dict set cells $name [list $kind $role [$net getName] $outputs]
    }
  }
  return $cells
}

# every instance with a signal output, none of whose outputs has a load:
# a dict by name of {master output_nets}
proc cells_driving_nothing {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set outputs [signal_outputs $inst]
    if {![llength $outputs]} {
      continue
    }
    set nets {}
    set loaded 0
    foreach output $outputs {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend nets [$net getName]
      if {[net_loads $net]} {
        set loaded 1
        break
      }
    }
    if {!$loaded} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] $nets]
    }
  }
  return $found
}
