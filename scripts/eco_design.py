#!/usr/bin/env python3
"""Design description and file list of a patched copy, with paths from the project's root.

The copy's own design.json and rtl/files.f name files from the copy's root, where its bench and unit tests run. The
sign-off, synthesis and the project's checks run from the project's root, so this writes both again with the copy's
folder in front of every source, bench, data and model path, and has every bench run read its case data from the copy.
The specification, the flow and its constraints stay the project's own.
"""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_design.py COPY OUT_DESIGN_JSON OUT_FILE_LIST")
    copy, out_design, out_files = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    design = json.loads((copy / "design.json").read_text())
    prefix = copy.as_posix().rstrip("/") + "/"

    def rooted(paths):
        return [prefix + path for path in paths]

    for key in ("files", "inc"):
        design[key] = rooted(design[key])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = rooted(bench[key])
    cases = prefix + "tests/cases/"
    bench["plusargs"] = [f"{args} +cases={cases}" for args in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not Path(path).is_file():
            sys.exit(f"eco_design: {path} is missing")
    out_design.write_text(json.dumps(design, indent=2) + "\n")

    lines = []
    for line in (copy / "rtl" / "files.f").read_text().splitlines():
        text = line.split("#")[0].strip()
        if text:
            lines.append(prefix + text)
            if not Path(prefix + text).is_file():
                sys.exit(f"eco_design: {prefix + text} is missing")
    out_files.write_text("\n".join(lines) + "\n")
    print(f"eco_design: wrote {out_design} ({len(bench['plusargs'])} bench runs) and {out_files} ({len(lines)} files)")


if __name__ == "__main__":
    main()
