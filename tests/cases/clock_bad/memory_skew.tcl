source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]

read_kit
read_db $::env(CLOCK_STAGE_DB)
set block [ord::get_db_block]

# The first memory by name, and the net on its clock pins.
set memory [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] 0]
set clock_pin [lindex [lmap iterm [$memory getITerms] {
  expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}
}] 0]
set memory_clock [$clock_pin getNet]

# The feed is taken above the memory's delay buffers and the buffer that it
# shares with its capture registers, so that a register moved there leaves
# the capture advance as it was.
set feed_driver [[$memory_clock getFirstOutput] getInst]
while {[regexp {^clock_(delay|macro)_} [$feed_driver getName]]} {
  set feed_driver [[[[$feed_driver findITerm A] getNet] getFirstOutput] getInst]
}
set memory_feed [[$feed_driver findITerm A] getNet]
puts "memory [$memory getName], clock net [$memory_clock getName], feed [$memory_feed getName]"

proc move_clock {register net} {
  set clock [$register findITerm CLK]
  $clock disconnect
  $clock connect $net
}

# EARLY CAPTURE
# The registers behind the memory's outputs move onto its clock net, so they
# arrive with it.
if {$::env(CLOCK_BAD_CASE) eq "capture"} {
  set moved 0
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        move_clock [$load getInst] $memory_clock
        incr moved
      }
    }
  }
  puts "capture registers moved: $moved"
}

# EARLY REQUEST
# One register that drives an address pin, through its hold delay cells,
# moves onto the feed, ahead of the memory.
if {$::env(CLOCK_BAD_CASE) eq "request"} {
  set address [lindex [lmap iterm [$memory getITerms] {
    expr {[string match *ADDR* [[$iterm getMTerm] getName]] && ![string match *BIST* [[$iterm getMTerm] getName]] ? $iterm : [continue]}
  }] 0]
  set driver [[[$address getNet] getFirstOutput] getInst]
  while {[$driver findITerm CLK] eq "NULL"} {
    set driver [[[$driver findITerm A] getNet] getFirstOutput]
    set driver [$driver getInst]
  }
  move_clock $driver $memory_feed
  puts "request register moved: [$driver getName]"
}

write_db $::env(CLOCK_BAD_DB)
