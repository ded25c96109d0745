# Inputs of the project's own checks

# Each level's final files are taken from sign-off's copy of the layout
# first, then from the flow's results.

import os

LEVELS = ("tapir_bank", "tapir_rob")
PLATFORM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
SRAMS = ("fakeram7_64x256", "fakeram7_64x21", "fakeregfile_32x46")


def results(level):
    return os.path.join("build", level, "results", "asap7", level, "base")


def netlist(level):
    """The final netlist of a level, or None."""
    for path in (os.path.join("build", "signoff", level, "layout", "final.v"),
                 os.path.join(results(level), "6_final.v")):
        if os.path.isfile(path):
            return path
    return None


def database(level, stage="final"):
    """A level's database: final (routed) or place (detailed placement), or None."""
    names = {"final": ("6_final.odb",), "place": ("3_place.odb", "3_5_place_dp.odb")}[stage]
    for name in names:
        path = os.path.join(results(level), name)
        if os.path.isfile(path):
            return path
    return None


def cell_libraries(corner):
    """The ASAP7 Liberty files of both Vt flavours that the flows use, at SS, TT or FF."""
    dates = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
    found = []
    for flavour in ("LVT", "SLVT"):
        for group, date in dates.items():
            stem = os.path.join(PLATFORM_LIB, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib")
            path = stem if group == "SEQ" else stem + ".gz"
            found.append(path)
    return found


def sram_libraries():
    return [os.path.join(PLATFORM_LIB, f"{name}.lib") for name in SRAMS]
