# FLOW_STAGE_DB database, FLOW_SCRIPT script to source on it; only the router reads its databases
read_db $::env(FLOW_STAGE_DB)
source $::env(FLOW_SCRIPT)
