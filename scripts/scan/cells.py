"""Simulation models for the cells of a netlist, made from the kit's Liberty."""

import os
import pathlib
import re
import subprocess

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
MODULE = re.compile(r"^module (\S+)\(.*?^endmodule\n", re.S | re.M)

# Liberty gives the clock gate as a statetable, which read_liberty skips.
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


class ModelError(Exception):
    pass


def liberty_files():
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(platform.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise ModelError(f"no {group} {threshold} TT Liberty under {platform}")
            files.append(found[0])
    return files


def liberty_models(cache):
    """Behavioural modules for every cell with a Liberty function, made once per set of files."""
    cache.mkdir(parents=True, exist_ok=True)
    files = liberty_files()
    stamp = cache / "files.txt"
    models = cache / "asap7_cells.v"
    listing = "\n".join(str(path) for path in files) + "\n"
    if not (models.is_file() and stamp.is_file() and stamp.read_text() == listing):
        script = cache / "liberty.ys"
        partial = cache / f"asap7_cells.{os.getpid()}.v"
        script.write_text(f"read_liberty -ignore_miss_func {' '.join(str(path) for path in files)}\n"
                          f"write_verilog -noattr {partial}\n")
        log = cache / "liberty.log"
        status = subprocess.run(["yosys", "-q", "-l", str(log), str(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
        if status != 0 or not partial.is_file():
            raise ModelError(f"yosys read_liberty failed, see {log}")
        partial.replace(models)
        stamp.write_text(listing)
    return {match.group(1): match.group(0) for match in MODULE.finditer(models.read_text())}


def write_models(cell_types, pinless, out, cache, models_dir):
    library = liberty_models(cache)
    parts = []
    missing = []
    for cell in sorted(cell_types):
        if cell in library:
            parts.append(library[cell])
        elif cell.startswith("ICG"):
            parts.append(ICG_MODEL.format(name=cell))
        elif cell in MACROS:
            parts.append((models_dir / f"{cell}.v").read_text())
        elif cell in pinless:
            parts.append(f"module {cell}();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise ModelError(f"no model for {', '.join(missing)}")
    out.write_text("\n".join(parts))
