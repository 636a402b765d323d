# Constraints for the hand-off timing views: the functional mode without the inputs' driving cell.
set sdc_views 1
source [file join [file dirname [info script]] func.sdc]
