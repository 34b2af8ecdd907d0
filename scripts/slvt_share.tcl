# SLVT share of a level

set limit 25.0

if {[llength $argv] != 2} {
  puts "slvt: usage: slvt_share.tcl NETLIST_OR_DEF LEVEL"
  exit 2
}
lassign $argv path level

proc fail {message} {
  puts "slvt: $::level: FAIL, $message"
  exit 1
}

if {![file readable $path]} {
  fail "no file $path"
}

# List the masters of all instances
set masters {}
set channel [open $path]
if {[string match *.def $path]} {
  set declared -1
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lappend masters $master
    }
  }
  if {$declared < 0} {
    close $channel
    fail "no COMPONENTS section in $path"
  }
  if {$declared != [llength $masters]} {
    close $channel
    fail "$path declares $declared components and lists [llength $masters]"
  }
} else {
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]
        && $master ni $keywords} {
      lappend masters $master
    }
  }
}
close $channel
puts "slvt: $level: [llength $masters] instances in $path"

# Count by flavour
# Fill, decap and tap cells are left out because they hold no logic and would
# dilute the share. Macros and blocks have no flavour.
set physical {^(FILLER|DECAP|TAPCELL)}
array set count {SL 0 L 0 R 0 physical 0 other 0}
foreach master $masters {
  if {[regexp $physical $master]} {
    incr count(physical)
  } elseif {[regexp {_ASAP7_[0-9]+t_(SL|L|R)$} $master -> flavour]} {
    incr count($flavour)
  } elseif {[string match *_ASAP7_* $master]} {
    fail "no threshold flavour in the master $master"
  } else {
    incr count(other)
  }
}
set cells [expr {$count(SL) + $count(L) + $count(R)}]
if {$cells == 0} {
  fail "no standard cells in $path"
}

# Compare with the limit
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "slvt: %s: %d cells: SLVT %d, LVT %d, RVT %d (left out: %d fill, decap or tap, %d macros or blocks)" \
  $level $cells $count(SL) $count(L) $count(R) $count(physical) $count(other)]
if {$share > $limit} {
  fail [format "SLVT share %.2f%% over the limit of %.0f%%" $share $limit]
}
puts [format "slvt: %s: PASS, SLVT share %.2f%%, limit %.0f%%" $level $share $limit]
