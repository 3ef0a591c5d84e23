# OpenSTA passes no clock edge through a gate whose enable or test enable is held at 1, so in mbist mode
# everything behind the slice's root gate is untimed. While such a mode is timed, those pins are cut from
# their nets in memory, and they are joined again before the next mode is read or the database is written.
set held_enables {}

proc join_enables {} {
  global held_enables
  foreach pair $held_enables {
    [lindex $pair 0] connect [lindex $pair 1]
  }
  set held_enables {}
}

# A mode's SDC sets case values only on the mode ports that it holds (shift leaves mbist_mode free), and
# read_sdc adds to what is loaded, so the values of the mode read before are cleared first: otherwise the
# shift mode was timed with mbist_mode still at 1 from the mbist mode, unlike sign-off's shift mode.
proc clear_mode_ports {} {
  set ports [get_ports -quiet {test_mode scan_en mbist_mode}]
  if {[llength $ports]} {
    unset_case_analysis $ports
  }
}

proc read_mode {mode} {
  global top held_enables rc_script
  join_enables
  clear_mode_ports
  set sdc constraints/$top.$mode.sdc
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {(WARNING|ERROR) STA-\d+[^\n]*} $messages line]} {
    fail "constraints: $line"
  }

  sta::worst_slack_cmd max
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {ENA SE} {
      if {[sta::pin_sim_logic_value [get_pins [$inst getName]/$pin]] eq "1"} {
        set iterm [$inst findITerm $pin]
        lappend held_enables [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  # the clocks are traced again past the cut pins
  if {[llength $held_enables]} {
    read_sdc $sdc
  }
  if {$mode eq "func"} {
    free_scan_controls
  }
  source $rc_script
  set_wire_rc -clock -layer M5
  puts "mode $mode: [llength $held_enables] held gate enables cut"
}
