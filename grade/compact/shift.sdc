# shift mode of the compact derivative: release 1.0's file and the single-issue crossing
source constraints/shift.sdc
source grade/compact/single_issue.sdc
