#!/usr/bin/env python3
# Design file list update

import json
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design_path = root / "design.json"

# Read modules and instantiations
sources = sorted((root / "rtl").glob("*.sv"))
defines = {}
texts = {}
for source in sources:
    text = re.sub(r"/\*.*?\*/", "", source.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    texts[source] = text
    for name in re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M):
        defines[name] = source

# Order packages first, then every file after the files it uses
def uses(source):
    words = set(re.findall(r"\b(\w+)\b", texts[source]))
    return sorted({defines[word] for word in words if word in defines and defines[word] != source})

ordered = []
visiting = set()

def visit(source):
    if source in ordered:
        return
    if source in visiting:
        sys.exit(f"update_design_json: circular use through {source.name}")
    visiting.add(source)
    for used in uses(source):
        visit(used)
    visiting.discard(source)
    ordered.append(source)

design = json.loads(design_path.read_text())
top = defines.get(design["top"])
packages = [s for s in sources if re.search(r"^\s*package\s", texts[s], flags=re.M)]
for source in packages + [s for s in sources if s != top] + [top]:
    visit(source)

# Rewrite the files entry
design["files"] = [str(s.relative_to(root)) for s in ordered]
design_path.write_text(json.dumps(design, indent=2) + "\n")
print(f"update_design_json: {len(ordered)} files, top file {ordered[-1].name}")
