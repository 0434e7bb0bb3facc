import os
import re
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODEL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"

# dff.v restates DFFHQNx1 to x3 without their tables, for another simulator
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


def cell_models(folder):
    """The kit's cell models, as files to read with -v.

    The kit models RVT alone. The LVT and SLVT cells have the same function,
    so they get run-time copies under their own names, without the common
    tables, which the RVT files already define.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in MODEL_FILES:
        source = MODEL_DIR / name
        if not source.is_file():
            raise FileNotFoundError(f"no cell model {source}")
        paths.append(source)
        text = source.read_text()
        cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for flavour in ("L", "SL"):
            copy = folder / f"{Path(name).stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))
            paths.append(copy)
    return paths


def pin_directions(paths):
    """{module: {pin: direction}} from Verilog-1995 port declarations."""
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", match.group(2), re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            directions[match.group(1)] = pins
    return directions
