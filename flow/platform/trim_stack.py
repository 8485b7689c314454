#!/usr/bin/env python3
# ASAP7 platform trimmed to M7

import argparse
import hashlib
import os
import re
import shutil
import sys

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_VIAS = ["VIA78", "VIA89", "VIA9Pad"]
REMOVED_VIARULES = ["M8_M7", "M9_M8", "Pad_M9"]
KEPT_TOP_LAYER = "M7"

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
LAYER_RC = "setRC.tcl"
KLAYOUT_TECH = "KLayout/asap7.lyt"

# Files that name the removed layers but are not read as technology by this flow.
# They are linked unchanged.
KEPT_AS_IS = {
    "KLayout/asap7.lyp": "display colours only",
    "drc/asap7.lydrc": "the kit's DRC deck applies unchanged to a stack without M8 and M9",
    "openlane/config.tcl": "LibreLane set-up, not read by this flow",
}

REMOVED_NAMES = REMOVED_LAYERS + REMOVED_VIAS + REMOVED_VIARULES
NAME_PATTERN = re.compile(r"\b(" + "|".join(REMOVED_NAMES) + r")\b")


class TrimError(Exception):
    pass


def remove_lef_blocks(text, keyword, names):
    lines = text.splitlines(keepends=True)
    kept = []
    found = []
    skipping = None
    for line in lines:
        if skipping is None:
            match = re.match(rf"^{keyword}\s+(\S+)", line)
            if match and match.group(1) in names:
                skipping = match.group(1)
                found.append(skipping)
                continue
            kept.append(line)
        elif re.match(rf"^END\s+{re.escape(skipping)}\s*$", line):
            skipping = None
    if skipping is not None:
        raise TrimError(f"{keyword} {skipping} has no END line")
    missing = sorted(set(names) - set(found))
    if missing:
        raise TrimError(f"expected {keyword} blocks not found: {' '.join(missing)}")
    return "".join(kept), found


def trim_tech_lef(text):
    text, layers = remove_lef_blocks(text, "LAYER", REMOVED_LAYERS)
    text, vias = remove_lef_blocks(text, "VIA", REMOVED_VIAS)
    text, rules = remove_lef_blocks(text, "VIARULE", REMOVED_VIARULES)
    removed = [f"LAYER {name}" for name in layers]
    removed += [f"VIA {name}" for name in vias]
    removed += [f"VIARULE {name}" for name in rules]
    return text, removed


def remove_lines(text, patterns):
    kept = []
    removed = []
    for line in text.splitlines(keepends=True):
        if any(re.search(pattern, line) for pattern in patterns):
            removed.append(line.strip())
        else:
            kept.append(line)
    for pattern in patterns:
        if not any(re.search(pattern, line) for line in removed):
            raise TrimError(f"expected a line matching '{pattern}'")
    return "".join(kept), removed


def trim_tracks(text):
    return remove_lines(text, [rf"^make_tracks\s+{layer}\s" for layer in ("M8", "M9", "Pad")])


def trim_layer_rc(text):
    return remove_lines(text, [rf"^set_layer_rc\s+-via\s+{via}\s" for via in ("V7", "V8")])


def trim_klayout_tech(text):
    removed = []

    # drop the LEF/DEF layer-map entries of the removed layers
    entry = re.compile(r"'(M8|M9|V7|V8|V9)(\.\w+)? : \d+/\d+';?")
    entries = entry.findall(text)
    if len(entries) != 9:
        raise TrimError(f"expected 9 layer-map entries above M7 in {KLAYOUT_TECH}, found {len(entries)}")
    text = entry.sub("", text)
    text = text.replace(";')", "')")
    removed += [f"layer-map {name}{suffix}" for name, suffix in entries]

    # drop connections and symbols through the removed layers
    items = [(f"connection {chain}", rf"\s*<connection>{chain}</connection>")
             for chain in ("M7,V7,M8", "M8,V8,M9", "M9,V9,Pad")]
    items += [(f"symbol {name}", rf"\s*<symbols>{name}='\d+/0'</symbols>")
              for name in ("V7", "M8", "V8", "M9", "V9")]
    for label, pattern in items:
        text, count = re.subn(pattern, "", text)
        if count != 1:
            raise TrimError(f"expected one {label} in {KLAYOUT_TECH}, found {count}")
        removed.append(label)
    return text, removed


TRIMMERS = {
    TECH_LEF: trim_tech_lef,
    TRACKS: trim_tracks,
    LAYER_RC: trim_layer_rc,
    KLAYOUT_TECH: trim_klayout_tech,
}


def is_text(path):
    with open(path, "rb") as handle:
        head = handle.read(4096)
    return b"\0" not in head and not path.endswith((".gz", ".gds", ".lib"))


def kit_files(kit):
    """Every file of the kit, relative to it, in a fixed order"""
    found = []
    for root, dirs, files in os.walk(kit):
        dirs.sort()
        for name in sorted(files):
            found.append(os.path.normpath(os.path.join(os.path.relpath(root, kit), name)))
    return found


def routing_layers(text):
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, flags=re.M)
    return [name for name, kind in layers if kind == "ROUTING"], [name for name, kind in layers if kind == "CUT"]


def check_kit_stack(text):
    """Refuse a kit whose stack does not run M7, M8, M9 in that order."""
    routing, _ = routing_layers(text)
    if KEPT_TOP_LAYER not in routing:
        raise TrimError(f"the kit's {TECH_LEF} has no routing layer {KEPT_TOP_LAYER}, so there is nothing to keep")
    missing = [name for name in ("M8", "M9") if name not in routing]
    if missing:
        raise TrimError(f"the kit's {TECH_LEF} has no routing layer {' '.join(missing)}; "
                        "it is trimmed already or is not the ASAP7 kit")
    top = routing.index(KEPT_TOP_LAYER)
    if routing[top + 1:top + 3] != ["M8", "M9"]:
        raise TrimError(f"the kit's routing layers run {' '.join(routing)}, not {KEPT_TOP_LAYER} M8 M9")


def check_only_removed(relative, original, trimmed):
    """Refuse a result that is not the original with text taken out, or that still names a removed layer."""
    if relative == KLAYOUT_TECH:
        source = iter(original)
        kept_in_order = all(character in source for character in trimmed)
    else:
        source = iter(original.splitlines())
        kept_in_order = all(line in source for line in trimmed.splitlines())
    if not kept_in_order:
        raise TrimError(f"trimming {relative} would change text, not only remove it")
    leftover = sorted(set(NAME_PATTERN.findall(trimmed)))
    if leftover:
        raise TrimError(f"trimmed {relative} still names {' '.join(leftover)}")


def verify_tech_lef(text):
    routing, cuts = routing_layers(text)
    if not routing or routing[-1] != KEPT_TOP_LAYER:
        raise TrimError(f"top routing layer is {routing[-1] if routing else 'missing'}, not {KEPT_TOP_LAYER}")
    return routing, cuts


def trim_files(kit):
    """Trim the four files in memory, so a refused kit leaves nothing behind."""
    missing = [relative for relative in TRIMMERS if not os.path.isfile(os.path.join(kit, relative))]
    if missing:
        raise TrimError(f"{kit} lacks {' '.join(missing)}")
    for relative in KEPT_AS_IS:
        if not os.path.exists(os.path.join(kit, relative)):
            raise TrimError(f"{relative} is listed as kept but the kit has no such file")
    with open(os.path.join(kit, TECH_LEF)) as handle:
        check_kit_stack(handle.read())

    unhandled = []
    for relative in kit_files(kit):
        source = os.path.join(kit, relative)
        if relative in TRIMMERS or relative in KEPT_AS_IS or not is_text(source):
            continue
        with open(source, errors="replace") as handle:
            if NAME_PATTERN.search(handle.read()):
                unhandled.append(relative)
    if unhandled:
        raise TrimError("files name a removed layer and have no rule: " + " ".join(unhandled))

    results = {}
    for relative, trimmer in TRIMMERS.items():
        with open(os.path.join(kit, relative)) as handle:
            original = handle.read()
        trimmed, removed = trimmer(original)
        check_only_removed(relative, original, trimmed)
        results[relative] = (trimmed, removed)
    verify_tech_lef(results[TECH_LEF][0])
    return results


def prepare_output(out):
    """Empty the output folder, but only if it is a platform that this script wrote."""
    if os.path.islink(out) or (os.path.exists(out) and not os.path.isdir(out)):
        raise TrimError(f"{out} is not a folder")
    if os.path.isdir(out):
        if os.listdir(out) and not os.path.isfile(os.path.join(out, "TRIMMED")):
            raise TrimError(f"{out} holds files but no TRIMMED marker, so it is left alone")
        shutil.rmtree(out)
    os.makedirs(out)


def build(kit, out):
    results = trim_files(kit)
    prepare_output(out)

    linked = 0
    for relative in kit_files(kit):
        if relative in TRIMMERS:
            continue
        target = os.path.join(out, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        os.symlink(os.path.realpath(os.path.join(kit, relative)), target)
        linked += 1
    print(f"linked {linked} files of the kit unchanged")

    for relative, (trimmed, removed) in results.items():
        with open(os.path.join(out, relative), "w") as handle:
            handle.write(trimmed)
        print(f"{relative}: removed {len(removed)}")
        for item in removed:
            print(f"  {item}")

    for relative, reason in KEPT_AS_IS.items():
        print(f"{relative}: kept unchanged ({reason})")

    routing, cuts = verify_tech_lef(results[TECH_LEF][0])
    print(f"routing layers: {' '.join(routing)}")
    print(f"cut layers: {' '.join(cuts)}")

    digest = hashlib.sha256()
    for relative in sorted(TRIMMERS):
        with open(os.path.join(out, relative), "rb") as handle:
            digest.update(handle.read())
    with open(os.path.join(out, "TRIMMED"), "w") as handle:
        handle.write(f"generated by flow/platform/trim_stack.py from {kit}\n")
        handle.write(f"sha256 of trimmed files {digest.hexdigest()}\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the ASAP7 platform without M8 and M9.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    print(f"trimming {args.kit} into {args.out}")
    try:
        build(os.path.realpath(args.kit), os.path.abspath(args.out))
    except (TrimError, OSError, UnicodeDecodeError) as error:
        print(f"trim_stack: FAILED: {error}", file=sys.stderr)
        return 1
    print("trim_stack: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
