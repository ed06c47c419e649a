set mode scan_shift
set here [file dirname [info script]]
source $here/clocks.sdc
source $here/crossings.sdc
source $here/ports.sdc
