#!/bin/sh
# Scan shift runs in parallel, one for each group of chains, and their verdict
# Usage: scan_shift_run.sh WORK GROUPS TIMEOUT
work=$1
groups=$2
limit=$3
chains=16

cd "$work" || exit 1
group=0
while [ "$group" -lt "$groups" ]; do
    (
        status=0
        timeout "$limit" vvp -n scan_shift.vvp +chains=chains.txt +groups="$groups" +group="$group" \
            > "group$group.log" 2>&1 || status=$?
        echo "$status" > "group$group.status"
    ) &
    group=$((group + 1))
done
wait

failed=0
group=0
while [ "$group" -lt "$groups" ]; do
    status=$(cat "group$group.status" 2>/dev/null || echo missing)
    if [ "$status" = 124 ]; then
        echo "scan_shift: group $group timed out after $limit s"
        failed=1
    elif [ "$status" != 0 ] || ! grep -qx "scan_shift group $group of $groups PASS" "group$group.log"; then
        echo "scan_shift: group $group failed (exit status $status)"
        grep -v '^scan_shift: chain' "group$group.log" | head -20
        failed=1
    fi
    group=$((group + 1))
done

grep -h '^scan_shift: ' group*.log | grep -v ' group ' | LC_ALL=C sort > scan_shift.log
passed=$(grep -c '^scan_shift: chain .*PASS$' scan_shift.log)
[ "$passed" -eq "$chains" ] || failed=1
if [ "$failed" -eq 0 ]; then
    echo "scan_shift PASS" >> scan_shift.log
else
    echo "scan_shift FAIL" >> scan_shift.log
fi
cat scan_shift.log
exit "$failed"
