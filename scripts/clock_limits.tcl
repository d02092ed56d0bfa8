# LISTED MISSES
# A clock that misses its insertion or skew limit on a revision's stage fails the report unless
# signoff/pending lists the miss as clock_limits_<revision>_<stage>. A listed miss is printed as LISTED,
# and a listed row whose clock meets its limits fails, so that no stale row stands.
set clock_limits_row clock_limits_${revision}_$clock_limits_stage
set clock_limits_listed 0
set clock_limits_missed 0
set clock_memories_row clock_memories_${revision}_$clock_limits_stage
set clock_memories_listed 0
set clock_memories_missed 0
set pending_file [setting_from_env CLOCK_PENDING $project_dir/signoff/pending]
if {![file readable $pending_file]} {
  puts "FAIL cannot read $pending_file"
  exit 1
}
set pending [open $pending_file r]
foreach line [split [read $pending] \n] {
  set key [lindex [split [string trim $line]] 0]
  if {$key eq $clock_limits_row} {
    set clock_limits_listed 1
  }
  if {$key eq $clock_memories_row} {
    set clock_memories_listed 1
  }
}
close $pending

proc limit_miss {message} {
  set ::clock_limits_missed 1
  if {$::clock_limits_listed} {
    puts "LISTED $message (signoff/pending $::clock_limits_row)"
  } else {
    fail $message
  }
}

# A memory's capture advance or request order is listed the same way, as
# clock_memories_<revision>_<stage>, by a report that measures the memories.
proc memory_miss {message} {
  set ::clock_memories_missed 1
  if {$::clock_memories_listed} {
    puts "LISTED $message (signoff/pending $::clock_memories_row)"
  } else {
    fail $message
  }
}

proc check_listed_limits {} {
  if {$::clock_limits_listed && !$::clock_limits_missed} {
    fail "$::clock_limits_row is listed in signoff/pending, but every limited clock meets its limits"
  }
  if {[info exists ::clock_memories_checked] && $::clock_memories_listed && !$::clock_memories_missed} {
    fail "$::clock_memories_row is listed in signoff/pending, but every memory meets its advance and request order"
  }
}
