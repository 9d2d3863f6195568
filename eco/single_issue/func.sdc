# functional mode of release 1.1: the frozen constraints and the new crossing
source constraints/func.sdc
source eco/single_issue/crossings.sdc
