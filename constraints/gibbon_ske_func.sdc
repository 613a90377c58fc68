# Functional mode of the 1.125 GHz grade (sign-off)

set speed_grade 1125
source [file dirname [info script]]/func.sdc
