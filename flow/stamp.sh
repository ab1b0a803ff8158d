#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite the stamp only when the inputs' contents change, so that make redoes the stage then and only then
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: inputs of $(dirname "$stamp") changed"
fi
