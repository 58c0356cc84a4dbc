# speed grade 1.2 GHz: scan shifts at 100 MHz as in the released steppings, with stepping B0's
# hold uncertainty and transition limit
source [file join [file dirname [info script]] .. b0 shift.sdc]
