set mode func_high
set here [file dirname [info script]]
source $here/clocks.sdc
source $here/crossings.sdc
source $here/ports.sdc
