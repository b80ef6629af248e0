#!/bin/sh
# Content hash of a stage's inputs; a stage is redone only when this changes
for path in "$@"; do
  if [ -d "$path" ]; then
    find "$path" -type f | LC_ALL=C sort
  else
    echo "$path"
  fi
done | while read -r file; do
  sha256sum "$file"
done | sha256sum | cut -d' ' -f1
