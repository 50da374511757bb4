#!/bin/sh
# Router case session
# Usage: run_case.sh SCRIPT FROM [TO [STEP]], from the root of a checkout whose
# build/case holds the databases.

script=$1
export CASE_FROM=$2 CASE_TO=${3:-} CASE_STEP=${4:-route}
export FLOW_HOME=/opt/orfs/flow DESIGN=sdm_lane FLOW_DIR=flow FLOW_BUILD=build/case
export NUM_CORES=4 SDC_FUNC=constraints/sdm_lane.func.sdc
log=build/case/$(basename "$script" .tcl)_${CASE_TO:-$CASE_FROM}.log

echo "router_case: $script on $CASE_FROM, log $log"
openroad -exit -no_init -threads 4 -log "$log" "runs/router_case/$script"
status=$?
echo "router_case: $script on $CASE_FROM ended with status $status"
exit $status
