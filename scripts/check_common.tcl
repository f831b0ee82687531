# Failure counting shared by the own layout checks
# A check keeps its count in ::failures, its first failure's message in
# ::first_failure and the count of each group of failures in ::failures_of,
# and defines its own finish, which prints its verdict and exits.

set failures 0
set first_failure ""

# Count a failure, and print at most 20 of one group (an empty group prints
# every one)
proc count_failure {group message} {
  if {$::failures == 0} {
    set ::first_failure $message
  }
  incr ::failures
  if {$group ne ""} {
    if {[incr ::failures_of($group)] == 21} {
      puts "FAIL $group: further failures counted, not printed"
    }
    if {$::failures_of($group) > 20} {
      return
    }
  }
  puts "FAIL $message"
}

# Run one step of a check, and fail on any error in it
proc run_step {check name body} {
  puts "$check: $name"
  if {[catch {uplevel #0 $body} message]} {
    count_failure run "$name could not run: $message"
    finish
  }
}

# List the output pins of instances on a net
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}
