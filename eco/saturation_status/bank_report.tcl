# Bank loop endpoints of a final database
source [file dirname [info script]]/../../flow/setup.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(CHECK_SPEF)

# Report each bank's worst accumulator and write data setup at SS
set handle [open $::env(BANK_REPORT) w]
puts $handle "# Worst SS setup slack of each bank's accumulator and write data endpoints, $::env(CHECK_DB)"
for {set bank 0} {$bank < 8} {incr bank} {
  foreach register {accumulator memory_write_data} {
    set pins {}
    foreach pin [get_pins -quiet "datapath.bank_slice?$bank?.accumulation.${register}*/D"] {
      if {[regexp "\\.${register}\\\[\[0-9\]+\\\]_reg/D\$" [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != 64} {
      error "bank $bank has [llength $pins] $register endpoints, not 64"
    }
    set slack [get_property [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1] slack]
    puts $handle [format "bank %d %-18s %8.2f ps" $bank $register $slack]
  }
}
close $handle
puts "Wrote $::env(BANK_REPORT)"
