#!/bin/sh
# Content hash of a stage's inputs; a stage is redone only when this changes.
# With --as FROM TO, paths under FROM are hashed as if they lay under TO, so that a frozen copy of a block's
# sources keeps the hash that the block's own folder gave when the start was built.
from=
to=
if [ "$1" = "--as" ]; then
  from=$2
  to=$3
  shift 3
fi
for path in "$@"; do
  if [ ! -e "$path" ]; then
    echo "inputs_hash.sh: $path does not exist" >&2
    exit 1
  fi
done
for path in "$@"; do
  if [ -d "$path" ]; then
    find "$path" -type f | LC_ALL=C sort
  else
    echo "$path"
  fi
done | while read -r file; do
  sum=$(sha256sum "$file" | cut -d' ' -f1) || exit 1
  name=$file
  if [ -n "$from" ] && [ "${file#"$from"/}" != "$file" ]; then
    name=$to/${file#"$from"/}
  fi
  echo "$sum  $name"
done | sha256sum | cut -d' ' -f1
