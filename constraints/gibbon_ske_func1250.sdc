# Functional mode of the 1.25 GHz grade (sign-off)

set speed_grade 1250
source [file dirname [info script]]/func.sdc
