# 1 GHz GRADE, FUNCTIONAL MODE
set constraints [file dirname [info script]]
set core_period 1000
source $constraints/func.sdc
