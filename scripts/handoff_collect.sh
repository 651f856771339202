#!/bin/sh
# Copies the views listed in TABLE into FOLDER and writes FOLDER/manifest.txt
set -eu

table=${1:-flow/handoff.views}
folder=${2:-build/handoff}
cd "$(dirname "$0")/.."

rm -rf "$folder"
mkdir -p "$folder"
manifest="$folder/manifest.txt"
rows="$folder/manifest.rows"
views="$folder/manifest.views"
status=0

commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit, with uncommitted changes"
fi

# A view must exist and be newer than its source databases, and a report
# must name each database it is listed with
: > "$rows"
grep -v -e '^#' -e '^note ' -e '^ *$' "$table" > "$views"
while read -r view level corner name built sources; do
  if [ ! -s "$built" ]; then
    echo "handoff: $built is missing or empty" >&2
    status=1
    continue
  fi
  for source in $(echo "$sources" | tr ',' ' '); do
    if [ ! -e "$source" ]; then
      echo "handoff: $source, the source of $built, is missing" >&2
      status=1
    elif [ "$view" = report ]; then
      if ! grep -q -F "$source" "$built"; then
        echo "handoff: $built does not name $source" >&2
        status=1
      fi
    elif [ "$source" -nt "$built" ]; then
      echo "handoff: $built is older than its source $source" >&2
      status=1
    fi
  done
  mkdir -p "$folder/$(dirname "$name")"
  cp "$built" "$folder/$name"
  printf '%-8s %-10s %-17s %-32s %12s  %s\n' "$view" "$level" "$corner" "$name" \
    "$(stat -c %s "$folder/$name")" "$(echo "$sources" | sed 's/,/, /g')" >> "$rows"
done < "$views"

{
  echo "Hand-off of Cuphea-WCOB, commit $commit, collected $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  printf '%-8s %-10s %-17s %-32s %12s  %s\n' view level corner/mode file bytes source
  cat "$rows"
  echo
  grep '^note ' "$table" | sed 's/^note //'
} > "$manifest"
rm -f "$rows" "$views"

cat "$manifest"
exit $status
