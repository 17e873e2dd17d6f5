# Clock insertion, skew and mean arrivals across both levels, from the sink arrivals of the flat timing runs

set judged $::env(JUDGED)
set reported [expr {[info exists ::env(REPORTED)] ? $::env(REPORTED) : ""}]
set out_dir $::env(OUT_DIR)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set sram_target $::env(SRAM_TARGET)
set sram_early $::env(SRAM_EARLY)
set sram_late $::env(SRAM_LATE)
set expected_srams $::env(EXPECTED_SRAMS)
set expected_sram_pins $::env(EXPECTED_SRAM_PINS)
set partitions $::env(PARTITIONS)
set judged_clock core_clk
file mkdir $out_dir

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ns {value} {
  format %.3f $value
}

# Sink arrivals, late and early, by clock, kind, owner and pin
proc read_sinks {file} {
  if {![file readable $file]} {
    error "sink file $file is missing"
  }
  set sinks [open $file]
  set late [dict create]
  set early [dict create]
  set number 0
  while {[gets $sinks line] >= 0} {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} count] || $count != 6} {
      error "$file line $number: cannot read '$line'"
    }
    lassign $line clock kind owner early_ns late_ns pin
    if {$kind ni {flop sram partition_pin}} {
      error "$file line $number: unknown sink kind '$kind'"
    }
    if {![string is double -strict $late_ns] || ![string is double -strict $early_ns]
        || abs($late_ns) > 1e6 || abs($early_ns) > 1e6} {
      error "$file line $number: $pin has no clock arrival ($early_ns, $late_ns)"
    }
    dict set late $clock $kind $owner $pin $late_ns
    dict set early $clock $kind $owner $pin $early_ns
  }
  close $sinks
  if {![dict size $late]} {
    error "$file holds no sinks"
  }
  return [list $late $early]
}

# Figures of one clock
# The figures use the late arrival of the rising edge, derates included, at
# every register clock pin of both levels and every SRAM clock pin. Insertion
# is the largest of them and skew the largest less the smallest. Clock gates
# are no sinks.
proc clock_figures {late early clock} {
  global partitions sram_target
  set kinds [dict get $late $clock]
  set flops {}
  set srams {}
  set earliest {}
  set owner_means [dict create]
  if {[dict exists $kinds flop]} {
    dict for {owner pins} [dict get $kinds flop] {
      lappend flops {*}[dict values $pins]
      lappend earliest {*}[dict values [dict get $early $clock flop $owner]]
      dict set owner_means $owner [mean [dict values $pins]]
    }
  }
  if {![llength $flops]} {
    error "$clock reaches no register"
  }
  set sram_pins [dict create]
  if {[dict exists $kinds sram]} {
    dict for {owner pins} [dict get $kinds sram] {
      lappend srams {*}[dict values $pins]
      lappend earliest {*}[dict values [dict get $early $clock sram $owner]]
      dict set sram_pins $owner $pins
    }
  }
  set all [concat $flops $srams]

  # Earliest and latest sink by name
  set first {}
  set last {}
  foreach kind {flop sram} {
    if {![dict exists $kinds $kind]} {
      continue
    }
    dict for {owner pins} [dict get $kinds $kind] {
      dict for {pin time} $pins {
        if {![llength $first] || $time < [lindex $first 1]} {
          set first [list $pin $time]
        }
        if {![llength $last] || $time > [lindex $last 1]} {
          set last [list $pin $time]
        }
      }
    }
  }
  set figures [dict create \
    flops [llength $flops] sram_pins [llength $srams] \
    insertion [tcl::mathfunc::max {*}$all] earliest [tcl::mathfunc::min {*}$all] \
    skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    register_spread [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}] \
    early_min [tcl::mathfunc::min {*}$earliest] \
    register_mean [mean $flops] owner_means $owner_means \
    earliest_pin [lindex $first 0] latest_pin [lindex $last 0]]

  # SRAM clock pins against the register mean of both levels
  set register_mean [mean $flops]
  set instances {}
  set offsets [dict create]
  set worst {}
  dict for {owner pins} $sram_pins {
    dict for {pin time} $pins {
      set offset [expr {$time - $register_mean}]
      lappend instances [file dirname $pin]
      dict set offsets $owner $pin $offset
      if {![llength $worst] || abs($offset - $sram_target) > abs([lindex $worst 1] - $sram_target)} {
        set worst [list $pin $offset]
      }
    }
  }
  dict set figures sram_instances [llength [lsort -unique $instances]]
  dict set figures sram_offsets $offsets
  dict set figures sram_worst $worst

  # Partition clock pins
  set pins [dict create]
  if {[dict exists $kinds partition_pin]} {
    dict for {owner entries} [dict get $kinds partition_pin] {
      dict set pins $owner [tcl::mathfunc::max {*}[dict values $entries]]
    }
  }
  dict set figures partition_pins $pins
  return $figures
}

# Report of one run
proc report_run {report file late early} {
  global partitions sram_target
  set summary {}
  puts $report "Sinks from $file"
  foreach clock [lsort [dict keys $late]] {
    set figures [clock_figures $late $early $clock]
    dict with figures {}
    puts $report ""
    puts $report "Clock $clock"
    puts $report ""
    puts $report [format "%-34s %9s" figure ns]
    puts $report [format "%-34s %9s" "register clock pins" $flops]
    puts $report [format "%-34s %9s" "SRAM clock pins ($sram_instances SRAMs)" $sram_pins]
    puts $report [format "%-34s %9s" "insertion (largest arrival)" [ns $insertion]]
    puts $report [format "%-34s %9s" "smallest arrival" [ns $earliest]]
    puts $report [format "%-34s %9s" "skew" [ns $skew]]
    puts $report [format "%-34s %9s" "spread of register clock pins" [ns $register_spread]]
    puts $report [format "%-34s %9s" "smallest early arrival" [ns $early_min]]
    puts $report [format "%-34s %9s" "register mean, both levels" [ns $register_mean]]
    puts $report "latest sink   $latest_pin"
    puts $report "earliest sink $earliest_pin"

    if {[dict size $owner_means] > 1 || [dict size $partition_pins]} {
      puts $report ""
      puts $report [format "%-10s %14s %14s %14s %16s" level "register mean" "to top mean" "pin arrival" "pin to mean"]
      foreach owner [lsort [dict keys $owner_means]] {
        set owner_mean [dict get $owner_means $owner]
        set versus -
        if {[dict exists $owner_means top]} {
          set versus [ns [expr {$owner_mean - [dict get $owner_means top]}]]
        }
        if {[dict exists $partition_pins $owner]} {
          set pin [dict get $partition_pins $owner]
          set pin_text [ns $pin]
          set to_mean [ns [expr {$owner_mean - $pin}]]
        } elseif {$owner eq "top"} {
          set pin_text "0.000 (port)"
          set to_mean [ns $owner_mean]
        } else {
          set pin_text -
          set to_mean -
        }
        puts $report [format "%-10s %14s %14s %14s %16s" $owner [ns $owner_mean] $versus $pin_text $to_mean]
      }
      if {[dict size $partition_pins] > 1} {
        set arrivals [dict values $partition_pins]
        puts $report ""
        puts $report "partition pins arrive within [ns [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]] ns of each other"
      }
    }

    if {[dict size $sram_offsets]} {
      puts $report ""
      puts $report "SRAM clock pins against the register mean (plan: [ns $sram_target] ns)"
      puts $report ""
      puts $report [format "%-10s %6s %10s %10s %10s" level pins mean earliest latest]
      dict for {owner pins} $sram_offsets {
        set values [dict values $pins]
        puts $report [format "%-10s %6d %10s %10s %10s" $owner [llength $values] [ns [mean $values]] \
                        [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]]]
      }
      puts $report ""
      puts $report "farthest from the plan: [lindex $sram_worst 0] at [ns [lindex $sram_worst 1]] ns"
    }

    # Arrival by group of sinks
    set groups [dict create]
    foreach kind {flop sram} {
      if {![dict exists $late $clock $kind]} {
        continue
      }
      dict for {owner pins} [dict get $late $clock $kind] {
        dict for {pin time} $pins {
          if {$kind eq "flop"} {
            set group [expr {$owner eq "top" ? "top registers" : "partition registers"}]
          } elseif {$owner ne "top"} {
            set group banks
          } elseif {[string match *tile* $pin]} {
            set group "tile buffers"
          } elseif {[string match *playback* $pin]} {
            set group "playback buffers"
          } else {
            set group "other SRAMs"
          }
          dict lappend groups $group $time
        }
      }
    }
    puts $report ""
    puts $report [format "%-20s %6s %10s %10s %10s" group pins mean earliest latest]
    foreach group {"partition registers" banks "top registers" "tile buffers" "playback buffers" "other SRAMs"} {
      if {[dict exists $groups $group]} {
        set values [dict get $groups $group]
        puts $report [format "%-20s %6d %10s %10s %10s" $group [llength $values] [ns [mean $values]] \
                        [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]]]
      }
    }
    lappend summary [list $clock $figures]
  }
  return $summary
}

set report [open $out_dir/clock.rpt w]
set lines {}
set failures {}

# A failure is a pair of the key that the pending list may name, or none, and its text
proc fail {key text} {
  global failures
  lappend failures [list $key $text]
}

lassign [read_sinks $judged] late early
if {![dict exists $late $judged_clock]} {
  error "$judged has no sinks of $judged_clock"
}
set outside {}
foreach entry [report_run $report $judged $late $early] {
  lassign $entry clock figures
  set verdict reported
  if {$clock eq $judged_clock} {
    set insertion [dict get $figures insertion]
    set skew [dict get $figures skew]
    if {$insertion > $insertion_limit} {
      fail measure:clock_insertion "$clock insertion [ns $insertion] ns over $insertion_limit ns"
    }
    if {$skew > $skew_limit} {
      fail measure:clock_skew "$clock skew [ns $skew] ns over $skew_limit ns"
    }
    if {[dict get $figures sram_instances] != $expected_srams} {
      fail none "$clock reaches [dict get $figures sram_instances] SRAMs, expected $expected_srams"
    }
    if {[dict get $figures sram_pins] != $expected_sram_pins} {
      fail none "$clock reaches [dict get $figures sram_pins] SRAM clock pins, expected $expected_sram_pins"
    }
    foreach part $partitions {
      if {![dict exists $figures partition_pins $part]} {
        fail none "no clock pin arrival for $part"
      }
    }

    # SRAM clock window
    dict for {owner pins} [dict get $figures sram_offsets] {
      dict for {pin offset} $pins {
        if {$offset < $sram_early} {
          lappend outside [list $pin $offset "before the early edge of $sram_early ns"]
        } elseif {$offset > $sram_late} {
          lappend outside [list $pin $offset "after the late edge of $sram_late ns"]
        }
      }
    }
    foreach miss $outside {
      lassign $miss pin offset edge
      fail measure:clock_sram_window "SRAM clock pin $pin at [ns $offset] ns, $edge"
    }
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    set judged_sram_pins [dict get $figures sram_pins]
  }
  lappend lines [list [file rootname [file tail $judged]] $clock $figures $verdict]
}

foreach file $reported {
  puts $report ""
  lassign [read_sinks $file] late early
  foreach entry [report_run $report $file $late $early] {
    lassign $entry clock figures
    lappend lines [list [file rootname [file tail $file]] $clock $figures reported]
  }
}

puts $report ""
puts $report "SRAM clock window at [file rootname [file tail $judged]]: $sram_early to $sram_late ns from the register mean (plan $sram_target ns)"
puts $report "[expr {$judged_sram_pins - [llength $outside]}] of $judged_sram_pins SRAM clock pins inside"
foreach miss [lsort -real -index 1 $outside] {
  lassign $miss pin offset edge
  puts $report [format "  %-50s %9s  %s" $pin [ns $offset] $edge]
}

set texts {}
foreach failure $failures {
  lappend texts [lindex $failure 1]
}
puts $report ""
puts $report "Limits at [file rootname [file tail $judged]] for $judged_clock: insertion $insertion_limit ns, skew $skew_limit ns,\
  SRAM clock window $sram_early to $sram_late ns"
puts $report "status [expr {[llength $failures] ? "FAIL [join $texts {, }]" : "PASS"}]"
close $report

# One line per run and clock
set summary [open $out_dir/clock.txt w]
foreach line $lines {
  lassign $line run clock figures verdict
  set offsets {}
  foreach pins [dict values [dict get $figures sram_offsets]] {
    lappend offsets {*}[dict values $pins]
  }
  set sram_mean none
  set sram_worst none
  if {[llength $offsets]} {
    set sram_mean [ns [mean $offsets]]
    set sram_worst [ns [lindex [dict get $figures sram_worst] 1]]
  }
  puts $summary [format "%s %s insertion %s skew %s register_mean %s sram_offset %s sram_offset_worst %s %s" $run $clock \
                   [ns [dict get $figures insertion]] [ns [dict get $figures skew]] \
                   [ns [dict get $figures register_mean]] $sram_mean $sram_worst $verdict]
}
close $summary

set summary [open $out_dir/clock.txt]
puts -nonewline [read $summary]
close $summary

# Misses listed in the pending list
# A listed insertion, skew or SRAM window miss leaves the check open, not
# failed. Any other failure, and a listed row under which nothing fails, fails
# it.
set listed {}
if {[info exists ::env(PENDING)] && [file exists $::env(PENDING)]} {
  set pending [open $::env(PENDING)]
  foreach row [split [read $pending] \n] {
    set key [lindex [split [string trim $row]] 0]
    if {[string match measure:clock_* $key]} {
      dict set listed $key 1
    }
  }
  close $pending
}
set unlisted {}
set missed {}
foreach failure $failures {
  lassign $failure key text
  dict set missed $key 1
  if {![dict exists $listed $key]} {
    lappend unlisted $text
  }
}
foreach key [dict keys $listed] {
  if {![dict exists $missed $key]} {
    lappend unlisted "$key is listed as pending but does not fail"
  }
}
if {[llength $unlisted]} {
  foreach text $unlisted {
    puts "clock measurement: FAIL $text"
  }
  exit 1
}
if {[llength $failures]} {
  foreach text $texts {
    puts "clock measurement: OPEN $text (listed in $::env(PENDING))"
  }
} else {
  puts "clock measurement: PASS"
}
