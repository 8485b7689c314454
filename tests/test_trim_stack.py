"""Stack trimming on the installed kit and on broken copies of it"""

import os
import re
import subprocess
import sys
import tempfile
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "platform" / "trim_stack.py"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
LAYER_RC = "setRC.tcl"
KLAYOUT_TECH = "KLayout/asap7.lyt"


# Every case works in a folder of its own under one that is removed at exit.
SCRATCH = tempfile.TemporaryDirectory(prefix="trim_stack_")


def work_folder():
    return Path(tempfile.mkdtemp(dir=SCRATCH.name))


def run_trim(kit, out):
    command = [sys.executable, str(SCRIPT), "--kit", str(kit), "--out", str(out)]
    print("$ " + " ".join(command), flush=True)
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    print("\n".join(output.splitlines()[-15:]))
    print(f"exit {result.returncode} after {time.monotonic() - start:.1f} s", flush=True)
    return result.returncode, output


def broken_kit(edits):
    """A copy of the kit made of links, with each file in edits written from its text: {path: function or None}"""
    kit = work_folder() / "asap7"
    for root, _, files in os.walk(KIT):
        for name in files:
            source = Path(root) / name
            relative = source.relative_to(KIT).as_posix()
            target = kit / relative
            target.parent.mkdir(parents=True, exist_ok=True)
            if relative in edits:
                if edits[relative] is not None:
                    target.write_text(edits[relative](source.read_text()))
            else:
                target.symlink_to(source.resolve())
    for relative, edit in edits.items():
        if not (KIT / relative).exists():
            (kit / relative).parent.mkdir(parents=True, exist_ok=True)
            (kit / relative).write_text(edit(""))
    return kit


def remove_lef_layer(name):
    return lambda text: re.sub(rf"^LAYER {name}\n.*?^END {name}\n", "", text, flags=re.M | re.S)


def expect_refusal(kit, message):
    out = work_folder() / "platform"
    status, output = run_trim(kit, out)
    assert status == 1, f"exit {status}, expected 1"
    assert "trim_stack: FAILED" in output and message in output, f"no '{message}' in the output"
    assert not (out / "TRIMMED").exists(), "a refused kit left a TRIMMED marker"


# The installed kit

def test_trims_installed_kit():
    out = work_folder() / "asap7_m7"
    status, output = run_trim(KIT, out)
    assert status == 0 and "trim_stack: done" in output
    assert "routing layers: M1 M2 M3 M4 M5 M6 M7\n" in output
    assert (out / "TRIMMED").is_file()

    lef = (out / TECH_LEF).read_text()
    for name in ("M8", "M9", "V7", "V8", "V9", "Pad", "VIA78", "VIA89", "M8_M7", "M9_M8"):
        assert not re.search(rf"\b{name}\b", lef), f"{name} is still in the trimmed LEF"
    for name in ("M7", "V6", "VIA67", "M7_M6"):
        assert re.search(rf"\b{name}\b", lef), f"{name} is missing from the trimmed LEF"

    # Each trimmed file keeps the rest of its kit file line for line.
    for relative in (TECH_LEF, TRACKS, LAYER_RC):
        kept = (out / relative).read_text().splitlines()
        original = iter((KIT / relative).read_text().splitlines())
        assert all(line in original for line in kept), f"{relative} has lines that the kit lacks"
    assert "M8" not in (out / TRACKS).read_text() and "V7" not in (out / LAYER_RC).read_text()
    assert "'M8 : 80/0'" not in (out / KLAYOUT_TECH).read_text()

    # Every other file is a link to the kit's own.
    liberty = out / "lib" / "NLDM" / "fakeram_256x128.lib"
    assert liberty.is_symlink() and liberty.resolve() == (KIT / "lib" / "NLDM" / "fakeram_256x128.lib").resolve()


def test_rerun_replaces_own_output():
    out = work_folder() / "asap7_m7"
    assert run_trim(KIT, out)[0] == 0
    status, output = run_trim(KIT, out)
    assert status == 0 and "trim_stack: done" in output


# Kits that do not match

def test_refuses_kit_without_m7():
    kit = broken_kit({TECH_LEF: remove_lef_layer("M7")})
    expect_refusal(kit, "has no routing layer M7")


def test_refuses_kit_trimmed_already():
    kit = broken_kit({TECH_LEF: lambda text: remove_lef_layer("M9")(remove_lef_layer("M8")(text))})
    expect_refusal(kit, "has no routing layer M8 M9; it is trimmed already")


def test_refuses_trimmed_platform_as_kit():
    out = work_folder() / "asap7_m7"
    assert run_trim(KIT, out)[0] == 0
    expect_refusal(out, "trimmed already")


def test_refuses_missing_layer_rc():
    kit = broken_kit({LAYER_RC: None})
    expect_refusal(kit, f"lacks {LAYER_RC}")


def test_refuses_missing_kit():
    expect_refusal(work_folder() / "no_kit", "lacks")


def test_refuses_tracks_without_m9():
    kit = broken_kit({TRACKS: lambda text: re.sub(r"^make_tracks M9 .*\n", "", text, flags=re.M)})
    expect_refusal(kit, "expected a line matching '^make_tracks\\s+M9\\s'")


def test_refuses_unexpected_layer_map_entry():
    kit = broken_kit({KLAYOUT_TECH: lambda text: text.replace("'M8.PIN : 80/251';", "'M8.PIN : 80/251';'M8.FILL : 80/10';")})
    expect_refusal(kit, "expected 9 layer-map entries above M7")


def test_refuses_layer_map_entry_in_another_form():
    kit = broken_kit({KLAYOUT_TECH: lambda text: text.replace("'M9 : 90/0'", "'M9:90/0'")})
    expect_refusal(kit, "expected 9 layer-map entries above M7")


def test_refuses_new_file_naming_m8():
    kit = broken_kit({"openRoad/extra_grid.tcl": lambda text: "add_pdn_stripe -layer M8 -width 1.6\n"})
    expect_refusal(kit, "files name a removed layer and have no rule: openRoad/extra_grid.tcl")


def test_refusal_keeps_earlier_platform():
    out = work_folder() / "asap7_m7"
    assert run_trim(KIT, out)[0] == 0
    marker = (out / "TRIMMED").read_text()
    kit = broken_kit({TECH_LEF: remove_lef_layer("M7")})
    status, output = run_trim(kit, out)
    assert status == 1 and "has no routing layer M7" in output
    assert (out / "TRIMMED").read_text() == marker and (out / TECH_LEF).is_file()


def test_leaves_foreign_output_folder_alone():
    out = work_folder() / "not_a_platform"
    out.mkdir()
    (out / "notes.txt").write_text("keep me\n")
    status, output = run_trim(KIT, out)
    assert status == 1 and "holds files but no TRIMMED marker" in output
    assert (out / "notes.txt").read_text() == "keep me\n"


# Run without pytest
if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    for test in tests:
        print(f"running {test.__name__}", flush=True)
        try:
            test()
        except Exception:
            traceback.print_exc()
            print(f"FAILED {test.__name__}", flush=True)
        else:
            passed += 1
            print(f"PASSED {test.__name__}", flush=True)
    print(f"{passed} passed, {len(tests) - passed} failed")
    sys.exit(0 if passed == len(tests) else 1)
