# clock crossings of the compact derivative: release 1.0's, which hold at its period,
# and release 1.1's single-issue bit
source constraints/crossings.sdc
source grade/compact/single_issue.sdc
