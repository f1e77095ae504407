# 800 MHz GRADE, FUNCTIONAL MODE
set constraints [file dirname [info script]]
set core_period 1250
source $constraints/func.sdc
