# flow constraints of the compact derivative: clocks, budgets, exceptions and
# crossings are release 1.1's, so release 1.0's flow file is read as it is, and the
# single-issue crossing follows
source constraints/flow.sdc
source grade/compact/single_issue.sdc
