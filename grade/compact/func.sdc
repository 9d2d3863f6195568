# functional mode of the compact derivative: release 1.0's file, whose figures are
# release 1.1's, and the single-issue crossing
source constraints/func.sdc
source grade/compact/single_issue.sdc
