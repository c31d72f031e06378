import os
import re
import sys

# Each case breaks one floorplan rule in a copy of a good rx_port DEF and
# names the check item that must then fail.


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ValueError("no UNITS line")
    return int(match.group(1))


def die_size(text):
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not match:
        raise ValueError("no rectangular DIEAREA from the origin")
    return int(match.group(1)), int(match.group(2))


def moved_pin(text):
    width, height = die_size(text)
    start, end = section(text, "PINS")
    pattern = re.compile(r"(- phy_data\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+ ;)", re.S)
    match = pattern.search(text, start, end)
    if not match:
        raise ValueError("no placed pin phy_data[0]")
    moved = f"{match.group(1)}{match.group(2)} {height * 4 // 5}{match.group(4)}"
    return text[:match.start()] + moved + text[match.end():]


def west_pin(text):
    start, end = section(text, "PINS")
    pattern = re.compile(r"(- xbar_valid \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+ ;)", re.S)
    match = pattern.search(text, start, end)
    if not match:
        raise ValueError("no placed pin xbar_valid")
    moved = f"{match.group(1)}120 {match.group(3)}{match.group(4)}"
    return text[:match.start()] + moved + text[match.end():]


def rotated_sram(text):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(r"(fakeram7_64x256 \+ (?:FIXED|PLACED) \( \d+ \d+ \) )FN ;")
    match = pattern.search(text, start, end)
    if not match:
        raise ValueError("no SRAM placed FN")
    return text[:match.start()] + match.group(1) + "N ;" + text[match.end():]


def off_grid_outline(text):
    width, height = die_size(text)
    return text.replace(f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", f"DIEAREA ( 0 0 ) ( {width - 54} {height} ) ;", 1)


def cell_in_keepout(text):
    start, end = section(text, "COMPONENTS")
    sram = re.compile(r"fakeram7_64x256 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) \w+ ;").search(text, start, end)
    cell = re.compile(r"(- \S+ (?:INV|BUF)\w+ \+ PLACED \( )(\d+) (\d+)( \) \w+ ;)").search(text, start, end)
    if not sram or not cell:
        raise ValueError("no SRAM or no placed buffer")
    # Just east of the SRAM's pin side, well inside the keep-out
    dbu = units(text)
    x = int(sram.group(1)) + round(33.25 * dbu) + round(0.27 * dbu)
    y = int(sram.group(2)) + round(5.4 * dbu)
    moved = f"{cell.group(1)}{x} {y}{cell.group(4)}"
    return text[:cell.start()] + moved + text[cell.end():]


def broken_chain(text):
    start, end = section(text, "NETS")
    match = re.compile(r" \( \S+ SI \)").search(text, start, end)
    if not match:
        raise ValueError("no net reaches an SI pin")
    return text[:match.start()] + text[match.end():]


CASES = {
    "moved_pin": (moved_pin, "pin_phy_group"),
    "west_pin": (west_pin, "pin_edge"),
    "rotated_sram": (rotated_sram, "sram_orientation"),
    "off_grid_outline": (off_grid_outline, "outline"),
    "cell_in_keepout": (cell_in_keepout, "sram_keepout"),
    "broken_chain": (broken_chain, "scan_chains"),
}


def main():
    if len(sys.argv) != 3:
        print("usage: make_bad_cases.py GOOD.def OUTPUT_FOLDER", file=sys.stderr)
        return 2
    good, folder = sys.argv[1:]
    with open(good) as handle:
        text = handle.read()
    os.makedirs(folder, exist_ok=True)
    for name, (mutate, item) in CASES.items():
        bad = mutate(text)
        if bad == text:
            raise ValueError(f"case {name} changed nothing")
        with open(os.path.join(folder, f"{name}.def"), "w") as handle:
            handle.write(bad)
        print(f"{name} {item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
