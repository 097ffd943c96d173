# sra_aligner sign-off mode func: functional clocks, scan_en held at 0
set sdc_mode func
source [file join [file dirname [file normalize [info script]]] sra_aligner.sdc]
unset sdc_mode
