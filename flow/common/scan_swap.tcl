source [file join [file dirname [info script]] open.tcl]

# every flop with a scan twin takes it; both drive QN alone, so the data keep their polarity, and the scan inputs
# stay open until the chains are stitched by location
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge size library]} {
    if {[regexp {^DFF} $master]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept [$inst getName]
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${size}_$library]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, flops without a scan twin: [llength $kept]"
foreach name $kept {
  puts "  not swapped: $name"
}

global_connect
source [file join [file dirname [info script]] save.tcl]
