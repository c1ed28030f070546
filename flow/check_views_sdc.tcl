# One timing session of the views check: the routed netlist at one corner under one SDC
foreach lib $::env(SDC_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design kpd
read_spef $::env(SPEF_FILE)

# Constraints
# The project's SDC is read as the sign-off reads it, with the helper and the
# tree built. The hand-off SDC gets a plain session: nothing may be sourced,
# so a copy that still pulls in the helper stops here.
if {$::env(SDC_KIND) eq "project"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  proc source {args} {
    error "source $args: a hand-off SDC must not source a file"
  }
  read_sdc $::env(SDC_FILE)
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $name] ne ""} {
      error "$name is defined after reading $::env(SDC_FILE)"
    }
  }
}

# Figures
puts "figure clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
foreach side {max min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 6]
  if {[regexp {worst slack \S+ (-?[0-9.eE+-]+)} $text -> slack]} {
    puts "figure slack_$side $slack"
  }
}

# Constraints as the timer holds them, in its own writer's form
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)

# Clock arrival at each reference pin, midway between early and late
set written [open $::env(SDC_OUT)]
set references {}
while {[gets $written line] >= 0} {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $written
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      puts "figure reference $clock $pin [expr {($early + $late) / 2}]"
    } else {
      puts "figure reference $clock $pin none"
    }
  }
}
