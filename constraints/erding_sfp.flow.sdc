# Erding-SFP constraints for repair

source [file join [file dirname [info script]] erding_sfp.func.sdc]

# Free scan_en, so that repair also fixes hold on the shift paths
unset_case_analysis [get_ports scan_en]

# scan_en is static in functional operation and changes only in shift,
# where the shift constraints time it to every SE pin and clock gate test
# enable within the 10 ns period and its 3 ns budget. Drop its setup check
# here, so that repair does not build a 937.5 ps tree for it, and keep its
# hold check, which has the shift constraints' hold budget and uncertainty.
set_false_path -setup -from [get_ports scan_en]
