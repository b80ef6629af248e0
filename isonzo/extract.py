"""Parasitic extraction with the configured rules, one SPEF per corner."""

import os
import re
import subprocess
import time
from pathlib import Path

from isonzo.spef import divider_for

# The flow's set_layer_rc leaves its own via resistances in the database. Sign-off
# puts back the technology LEF's figure for every cut layer before it extracts,
# and so do we.
_SESSION = """\
read_db {db}
foreach {{layer ohms}} {{{cuts}}} {{
    set found [[ord::get_db_tech] findLayer $layer]
    if {{$found ne "NULL" && [$found getType] eq "CUT"}} {{ $found setResistance $ohms }}
}}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {spef}
"""


class ExtractionError(RuntimeError):
    pass


def default_tech_lef():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        return None
    path = Path(flow) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"
    return path if path.exists() else None


def cut_resistances(tech_lef):
    """Ohms per cut from a technology LEF, by layer name."""
    text = re.sub(r"#.*", "", Path(tech_lef).read_text(errors="replace"))
    found = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
            continue
        match = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
        if match:
            found[name] = float(match.group(1))
    return found


def scale_spef(text, scale):
    """The raw SPEF with its capacitance unit scaled and, for flat names that hold
    a slash, the divider changed so that the reader does not look for a module."""
    if "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        raise ExtractionError("extraction wrote no routed net")
    text = text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale:g} PF", 1)
    if divider_for(text) == "|":
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    return text


def extract(db, corners, rules, out_dir, tech_lef=None, openroad="openroad", timeout=3600):
    """Extract db once and write out_dir/NAME.spef for each (name, capacitance_scale)
    in corners. Returns {name: path} and the seconds taken."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    tech_lef = tech_lef or default_tech_lef()
    if tech_lef is None or not Path(tech_lef).exists():
        raise ExtractionError(f"no technology LEF for the via resistances ({tech_lef})")
    rules = Path(rules)
    if not rules.exists():
        raise ExtractionError(f"no extraction rules at {rules}")
    raw = out_dir / "extracted.raw.spef"
    script = out_dir / "extract.tcl"
    log = out_dir / "extract.log"
    cuts = " ".join(f"{name} {ohms}" for name, ohms in sorted(cut_resistances(tech_lef).items()))
    script.write_text(_SESSION.format(db=_tcl_word(db), cuts=cuts, rules=_tcl_word(rules), spef=_tcl_word(raw)))

    began = time.monotonic()
    with open(log, "w") as stream:
        try:
            done = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)], stdout=stream,
                                  stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=timeout)
        except subprocess.TimeoutExpired as error:
            raise ExtractionError(f"extraction ran past {timeout} s; see {log}") from error
    if done.returncode != 0 or not raw.exists():
        tail = "".join(log.read_text(errors="replace").splitlines(True)[-20:])
        raise ExtractionError(f"extraction failed (exit {done.returncode}); see {log}\n{tail}")

    text = raw.read_text()
    written = {}
    for name, scale in corners:
        path = out_dir / f"{name}.spef"
        path.write_text(scale_spef(text, scale))
        written[name] = path
    raw.unlink()
    return written, time.monotonic() - began


def extract_config(config, db, out_dir, openroad="openroad"):
    """extract() with the run configuration's rules and corner scales."""
    corners = [(corner.name, corner.capacitance_scale) for corner in config.corners]
    return extract(db, corners, config.extraction.rules, out_dir,
                   tech_lef=getattr(config.extraction, "tech_lef", None), openroad=openroad)


def _tcl_word(value):
    text = str(value)
    if re.search(r'[\s{}\[\]$"\\;]', text):
        return "{" + text + "}"
    return text
