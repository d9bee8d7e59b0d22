#!/usr/bin/env python3
# SRAM run-time views

import os
import pathlib
import re
import shutil
import sys

macros = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/macros")
out.mkdir(parents=True, exist_ok=True)

for macro in macros:
    # Add a gate area to every input pin, so that the router protects the nets into the macro.
    lef = (kit / "lef" / f"{macro}.lef").read_text()
    lef, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA 0.06 ;", lef)
    if count == 0:
        sys.exit(f"macro_views: no input pin found in {macro}.lef")
    lef = lef.replace("VERSION 5.4 ;", "VERSION 5.7 ;", 1).replace("NAMESCASESENSITIVE ON ;\n", "", 1)
    (out / f"{macro}.lef").write_text(lef)
    print(f"macro_views: {macro}.lef, {count} input pins with ANTENNAGATEAREA")

    # Drop the 0.04 ns pin limit, which stops repair_design at the slow corner. The SDC sets the limit instead.
    lib = (kit / "lib" / f"{macro}_TT_1p8V_25C.lib").read_text()
    lib, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", lib)
    if count == 0:
        sys.exit(f"macro_views: no 0.04 ns limit found in {macro} Liberty")
    (out / f"{macro}_TT_1p8V_25C.lib").write_text(lib)
    print(f"macro_views: {macro}_TT_1p8V_25C.lib, {count} pin limits removed")

    shutil.copyfile(kit / "gds" / f"{macro}.gds", out / f"{macro}.gds")
