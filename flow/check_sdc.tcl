# Constraint check on a netlist: every object that the SDC names exists,
# and check_setup finds nothing (no unconstrained endpoint, no unclocked
# register, no port without a delay).

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set read_log [utl::teeStringEnd]
set problems [regexp -all -line {^\[(WARNING|ERROR) STA-} $read_log]
if {$problems} {
  utl::error FLW 951 "$problems objects in $::env(CHECK_SDC) match nothing or cannot be applied"
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set problems [regexp -all -line {^Warning:} $setup_log]
if {$problems} {
  utl::error FLW 952 "check_setup reports $problems kinds of unconstrained objects under $::env(CHECK_SDC)"
}
utl::info FLW 953 "$::env(CHECK_SDC) is clean on [file tail $::env(CHECK_ODB)]"
