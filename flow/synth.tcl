yosys -import

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT)
file mkdir $out

set lead_vt [lindex $vt_list 0]
set lead [cell_suffix $lead_vt]
set slow_libs {}
foreach vt $vt_list {
  lappend slow_libs {*}[cell_libs $vt slow]
}
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}

# DFFHQx4 has no scan twin, and the scan and gate cells are placed by the flow, never by mapping
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $macro_lib

# design
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $top

# block instances lose their parameters, which the netlist readers downstream don't take
foreach module $blackboxes {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# generic synthesis
synth -flatten -top $top -noabc -run :fine
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
delete t:\$print

# gate clocks of enabled registers; the flow ties SE to test_mode in the scan step
# a group under four bits costs more as a gate than as enable muxes
clockgate -pos ICGx1$lead ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# map registers to the lead flavour, then logic to all flavours
dfflibmap -liberty [lindex [cell_libs $lead_vt slow] end] {*}$dont_use_args
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2$lead"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1$lead H -locell TIELOx1$lead L
insbuf -buf BUFx2$lead A Y

tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args -liberty $macro_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
