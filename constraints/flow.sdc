# scan_mode and scan_en stay free, so that layout also times and repairs the shift paths behind the clock gates,
# which no rising edge passes while the test enable is held at 1.
set sdc_mode flow
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
