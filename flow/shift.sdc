# sra_aligner sign-off mode shift: every clock at 10 ns, scan_en held at 1
set sdc_mode shift
source [file join [file dirname [file normalize [info script]]] sra_aligner.sdc]
unset sdc_mode
