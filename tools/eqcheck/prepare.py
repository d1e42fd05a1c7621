#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

PHYSICAL_CELLS = r"(?:TAPCELL|FILLER|DECAP)\w*"


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.DOTALL)
    if not header:
        raise SystemExit(f"prepare: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"prepare: {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.MULTILINE)
        if count != 1:
            raise SystemExit(f"prepare: no output declaration of {port}")
    return text


def drop_physical_cells(text):
    return re.subn(r"^\s*%s\s+\S+\s*\([^;]*\);\n" % PHYSICAL_CELLS, "", text, flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Prepare a netlist and a job for the equivalence check.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("folder", type=Path, help="job folder, one level below the working folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hints", required=True, help="stages folder, relative to the working folder")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600")
    arguments = parser.parse_args()

    # NETLIST
    text = arguments.netlist.read_text()
    text = drop_ports(text, arguments.top, arguments.remove_port)
    text, dropped = drop_physical_cells(text)
    (arguments.folder / "netlist.v").write_text(text)

    # JOB
    template = (Path(__file__).parent / "job.yaml.in").read_text()
    values = {
        "@FOLDER@": arguments.folder.name,
        "@TOP@": arguments.top,
        "@LIBS@": ", ".join(f"'{lib}'" for lib in arguments.lib),
        "@HINTS@": arguments.hints,
        "@THREADS@": arguments.threads,
        "@BUDGET@": arguments.budget,
    }
    for key, value in values.items():
        template = template.replace(key, value)
    (arguments.folder / "job.yaml").write_text(template)
    print(f"prepare: {arguments.folder}/netlist.v without {', '.join(arguments.remove_port) or 'no port'}"
          f" and {dropped} physical cells")


if __name__ == "__main__":
    main()
