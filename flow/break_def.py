#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def flip_sram(text):
    return re.sub(r"(u_macro RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( \d+ \d+ \)) FS", r"\1 N", text, count=1)


def video_in_east(text):
    die_x = re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1)
    return re.sub(r"(- s_axis_tdata\[0\] \+ NET.*?\+ FIXED \( )\d+ ", rf"\g<1>{int(die_x) - 360} ", text, count=1, flags=re.S)


def pin_on_top_metal(text):
    return re.sub(r"(- m_axis_tdata\[3\] \+ NET.*?\+ LAYER )Metal3", r"\1TopMetal1", text, count=1, flags=re.S)


def broken_chain(text):
    return re.sub(r"( \( \S+ SCD \))", "", text, count=1)


def cell_in_keepout(text):
    sram = re.search(r"u_macro RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( (\d+) (\d+) \) N", text)
    x, y = int(sram.group(1)) + 100000, int(sram.group(2)) - 3780
    return re.sub(r"(- _\d+_ sg13g2_\w+ \+ PLACED \( )\d+ \d+ (\) \w+)", rf"\g<1>{x} {y} \2", text, count=1)


def spare_untied(text):
    return re.sub(r" \( spare_0_nand2_0 A \)", "", text, count=1)


def spare_output_loaded(text):
    return re.sub(r"(- _\d+_ \( )", r"\g<1>spare_0_nor2_0 Y ) ( ", text, count=1)


def nets_of(text):
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for record in body.split(";")[1:]:
        match = re.match(r"\s*- (\S+)", record)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", record)
    return nets


def move_component(text, name, dx, dy):
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+) ")
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy} ", text, count=1)


def units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def outline_shrunk(text):
    rows = re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, flags=re.M)
    top = max(int(y) for y in rows)
    cut = top - 150 * units(text)
    return re.sub(r"^ROW \S+ \S+ \d+ (\d+) [^\n]*\n", lambda m: "" if int(m.group(1)) > cut else m.group(0), text, flags=re.M)


# the register behind m_axis_tuser, through its gate with valid_q, 1000 um west
def flag_register_west(text):
    nets = nets_of(text)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM)", text, flags=re.M))
    driver = next(inst for inst, pin in nets["m_axis_tuser"] if inst != "PIN")
    if masters[driver].startswith("sg13g2_sdf"):
        return move_component(text, driver, -1000 * units(text), 0)
    for name, pins in nets.items():
        if (driver, "X") in pins or name == "m_axis_tuser" or driver not in [inst for inst, pin in pins]:
            continue
        if ("PIN", "m_axis_tvalid") in pins:
            continue
        for inst, pin in pins:
            if pin == "Q" and masters.get(inst, "").startswith("sg13g2_sdf"):
                return move_component(text, inst, -1000 * units(text), 0)
    return text


# a clk gate of eight registers or fewer, 300 um from them
def gate_away(text):
    nets = nets_of(text)
    clock = next((pins for pins in nets.values() if ("PIN", "clk") in pins), [])
    for inst, pin in clock:
        if pin != "CLK":
            continue
        gated = [pins for pins in nets.values() if (inst, "GCLK") in pins]
        if gated and len(gated[0]) - 1 <= 8:
            return move_component(text, inst, 300 * units(text), 0)
    return text


# SRAM k's placement: its DEF record and the numbers in it
SRAM_RECORD = re.compile(r"(- \S*g_line\\\[(\d+)\\\]\S*u_macro RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( )(\d+) (\d+) (\) )(\w+)")


def srams(text):
    return {int(m.group(2)): m for m in SRAM_RECORD.finditer(text)}


def replace_sram(text, k, y=None, orient=None):
    m = srams(text)[k]
    record = f"{m.group(1)}{m.group(3)} {y if y is not None else m.group(4)} {m.group(5)}{orient or m.group(6)}"
    return text[:m.start()] + record + text[m.end():]


# The six-SRAM plan: the west column holds 0 north, the pair 1 (MX) over 2 (R0) at
# mid-height, and 3 south. Each fault below is built only on a DEF of that plan.
def six_srams(text):
    return len(srams(text)) == 6


# the lower SRAM of the pair turned MX, so that its pins face the back of the upper one
def pair_facing(text):
    return replace_sram(text, 2, orient="FS") if six_srams(text) else text


# the upper SRAM of the pair 60 um north, off its partner and into the north half-channel
def pair_apart(text):
    if not six_srams(text):
        return text
    return replace_sram(text, 1, y=int(srams(text)[1].group(4)) + 60 * units(text))


# s_axis_tdata[0] on the west edge in the south half-channel, between SRAMs 3 and 2
def video_in_south_half_channel(text):
    if not six_srams(text):
        return text
    height = 191.34 * units(text)
    y = (int(srams(text)[3].group(4)) + height + int(srams(text)[2].group(4))) / 2
    return re.sub(r"(- s_axis_tdata\[0\] \+ NET.*?\+ FIXED \( \d+ )\d+ ", rf"\g<1>{int(y)} ", text, count=1, flags=re.S)


SIX_SRAMS = "the DEF is not of the six-SRAM plan"
OPTIONAL = {
    "gate_away": "the DEF has no clk gate of eight registers or fewer",
    "pair_facing": SIX_SRAMS,
    "pair_apart": SIX_SRAMS,
    "video_in_south_half_channel": SIX_SRAMS,
}

FAULTS = {
    "sram_orientation": flip_sram,
    "video_in_east": video_in_east,
    "pin_on_top_metal": pin_on_top_metal,
    "broken_chain": broken_chain,
    "cell_in_keepout": cell_in_keepout,
    "spare_untied": spare_untied,
    "spare_output_loaded": spare_output_loaded,
    "outline_shrunk": outline_shrunk,
    "flag_register_west": flag_register_west,
    "gate_away": gate_away,
    "pair_facing": pair_facing,
    "pair_apart": pair_apart,
    "video_in_south_half_channel": video_in_south_half_channel,
}

if __name__ == "__main__":
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    for name, fault in FAULTS.items():
        broken = fault(text)
        if broken == text and name in OPTIONAL:
            print(f"fault {name} not built: {OPTIONAL[name]}", file=sys.stderr)
            continue
        if broken == text:
            sys.exit(f"fault {name} changed nothing")
        (folder / f"{name}.def").write_text(broken)
        print(folder / f"{name}.def")
