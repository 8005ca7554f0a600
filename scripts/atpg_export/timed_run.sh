#!/bin/bash
seconds=$1 cpus=$2 memory=$3 log=$4
shift 4

# The command runs in a session of its own. Fault starts its compilers in new
# process groups, which timeout does not reach, so whatever is left of the
# session afterwards is stopped by process id.
ulimit -v "$memory"
start=$(date +%s)
/usr/bin/time -v -o "$log.time" setsid --wait bash -c 'echo $$ > "$0.sid"; exec "$@"' "$log" \
  timeout --kill-after=30 "$seconds" taskset -c "$cpus" "$@" > "$log" 2>&1
status=$?
session=$(cat "$log.sid")
left=$(ps -eo pid=,sid= | awk -v session="$session" '$2 == session { print $1 }')
for pid in $left; do
  kill -KILL "$pid" 2> /dev/null
done
rm -f "$log.sid"

echo "status $status elapsed $(( $(date +%s) - start )) s limit $seconds s cpus $cpus memory_kb $memory" > "$log.status"
echo "left running and stopped: $(echo $left | wc -w) processes" >> "$log.status"
echo "command $*" >> "$log.status"
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "$(basename "$1"): stopped at the limit of $seconds s" >&2
fi
exit $status
