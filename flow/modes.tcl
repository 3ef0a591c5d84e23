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

proc read_mode {mode} {
  global top held_enables rc_script
  join_enables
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
