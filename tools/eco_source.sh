#!/bin/sh
# Usage: tools/eco_source.sh N
set -e
cd "$(dirname "$0")/.."
revision="$1"
case "$revision" in
  1) patches="eco/eco1.patch eco/eco1_bench.patch" ;;
  2) patches="eco/eco1.patch eco/eco1_bench.patch eco/eco2.patch eco/eco2_bench.patch" ;;
  *) echo "ECO SOURCE FAIL: revision must be 1 or 2"; exit 1 ;;
esac
folder=build/eco$revision
source=$folder/src

# COPY
# Only the source tree is replaced. The ECO's own netlists and databases sit
# beside it in the same folder.
rm -rf "$source"
mkdir -p "$source"
cp -R rtl tb model models tests doc "$source/"
cp design.json "$source/"

# PATCHES
# Every hunk must apply exactly, and a fuzzed one would be printed.
for file in $patches; do
  if ! patch -p1 -d "$source" --fuzz=0 --forward --batch --no-backup-if-mismatch \
      --reject-file=- < "$file" > "$folder/patch.log" 2>&1; then
    cat "$folder/patch.log"
    echo "ECO SOURCE FAIL: $file does not apply"
    exit 1
  fi
  grep "fuzz" "$folder/patch.log" | sed "s|^|$file: |" || true
done

# The vectors in the tree must be the ones the revision's model writes.
python3 "$source/model/pfe_model.py" check "$source/tests/cases/vectors_in.hex" \
  "$source/tests/cases/vectors_out.hex" || { echo "ECO SOURCE FAIL: vectors disagree with the model"; exit 1; }

# DESIGN DESCRIPTION
# Paths are taken from the project root, so every path into the copied
# folders gets the copy's prefix. Constraints and flow settings are shared
# with the base.
python3 - "$source" "$folder/design.json" <<'EOF'
import json
import re
import sys

source, target = sys.argv[1], sys.argv[2]
folders = {"rtl", "tb", "model", "models", "tests", "doc"}


def moved(path):
    if isinstance(path, str) and path.split("/")[0] in folders:
        return f"{source}/{path}"
    return path


def moved_plusargs(text):
    return re.sub(r"(\+\w+=)(\S+)", lambda match: match[1] + moved(match[2]), text)


design = json.load(open(f"{source}/design.json"))
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
bench["plusargs"] = [moved_plusargs(text) for text in bench["plusargs"]]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF
echo "ECO SOURCE $revision: $source, $folder/design.json"
