#!/bin/sh
set -e
stamp=$1
kind=$2
shift 2

case $kind in
  file)
    name=$1
    hash=$(sha256sum < "$1")
    text=${hash%% *}
    ;;
  value)
    name="$(basename "$stamp") = $1"
    text=$1
    ;;
  *)
    echo "stamp.sh: unknown kind $kind" >&2
    exit 1
    ;;
esac

# The stamp is replaced only when its content differs, so that its date, which the stages
# compare, moves on a change of content and not on a new date of the input.
mkdir -p "$(dirname "$stamp")"
new=$stamp.$$
printf '%s\n' "$text" > "$new"
if cmp -s "$new" "$stamp"; then
  rm "$new"
elif [ -e "$stamp" ]; then
  mv "$new" "$stamp"
  echo "input changed: $name"
else
  mv "$new" "$stamp"
  echo "input stamped: $name"
fi
