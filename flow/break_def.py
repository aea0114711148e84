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


FAULTS = {
    "sram_orientation": flip_sram,
    "video_in_east": video_in_east,
    "pin_on_top_metal": pin_on_top_metal,
    "broken_chain": broken_chain,
    "cell_in_keepout": cell_in_keepout,
    "spare_untied": spare_untied,
    "spare_output_loaded": spare_output_loaded,
}

if __name__ == "__main__":
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    for name, fault in FAULTS.items():
        broken = fault(text)
        if broken == text:
            sys.exit(f"fault {name} changed nothing")
        (folder / f"{name}.def").write_text(broken)
        print(folder / f"{name}.def")
