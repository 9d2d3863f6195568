# shift mode of release 1.1: the frozen constraints and the new crossing
source constraints/shift.sdc
source eco/single_issue/crossings.sdc
