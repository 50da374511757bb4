#!/usr/bin/env bash
# Machine memory log

# Usage: scripts/memory_log.sh OUT.tsv [SECONDS]
# Every SECONDS (default 30) appends the time, the memory in use and the three
# largest processes by resident size, until it is stopped.
set -u
out=$1
every=${2:-30}
printf 'time\tused_mb\tavailable_mb\tlargest (rss_mb command)\n' >> "$out"
while true; do
    read -r used available < <(free -m | awk '/^Mem:/ {print $3, $7}')
    largest=$(ps -eo rss=,comm= --sort=-rss | head -3 | awk '{printf "%d %s; ", $1 / 1024, $2}')
    printf '%s\t%s\t%s\t%s\n' "$(date +%H:%M:%S)" "$used" "$available" "$largest" >> "$out"
    sleep "$every"
done
