# Scan chain order and netlist of a database

set check scan_chains
source flow/common.tcl

set database $::env(CHECK_DB)
set output_dir $::env(CHECK_OUT)
if {![file exists $database]} {
  puts "$check: FAIL $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
file mkdir $output_dir

# Netlist for simulation
write_verilog $output_dir/netlist.v
puts "$check: wrote $output_dir/netlist.v"

# Next stages on a scan net
# Buffers and inverters are followed, and each inverter is counted. Returns a
# list of {kind object inversions} for every SI pin and scan output reached.
proc next_stages {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + [regexp {INV} $master]}]]
        }
      }
    }
  }
  return $found
}

# Trace each chain from its input port
set chains [open $output_dir/chains.txt w]
set failures 0
set total 0
foreach chain [lsort -integer [concat {*}[dict values $scan_domains]]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "$check: FAIL scan_in\[$chain\] is not connected"
    incr failures
    continue
  }
  set stages [next_stages [$scan_in getNet]]
  set length 0
  set parity 0
  set first ""
  set last ""
  while {1} {
    if {[llength $stages] != 1} {
      puts "$check: FAIL chain $chain forks or breaks after $length flops"
      incr failures
      break
    }
    lassign [lindex $stages 0] kind object inversions
    incr parity $inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        puts "$check: FAIL chain $chain ends on $object"
        incr failures
      }
      break
    }
    incr length
    incr parity
    if {$first eq ""} {
      set first [$object getName]
    }
    set last [$object getName]
    set stages [next_stages [[$object findITerm QN] getNet]]
  }
  puts $chains "$chain $length [expr {$parity % 2}] $first $last"
  puts [format "$check: chain %2d %5d flops, %s from scan_in to scan_out" $chain $length \
    [expr {$parity % 2 ? "inverting" : "not inverting"}]]
  incr total $length
}
close $chains

if {$failures} {
  puts "$check: FAIL $failures chains could not be traced"
  exit 1
}
puts "$check: PASS $total scan flops on 16 chains, order in $output_dir/chains.txt"
exit 0
