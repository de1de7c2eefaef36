# The Liberty model of the corner is not delivered.
set liberty [file rootname $liberty]_not_delivered.lib
