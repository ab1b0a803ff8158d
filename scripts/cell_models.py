#!/usr/bin/env python3
# Cell models by threshold voltage

import argparse
import pathlib
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", help="folder of the kit's RVT cell models")
    parser.add_argument("output", help="model file to write")
    parser.add_argument("--vt", nargs="+", default=["L", "SL"], help="cell name suffixes to write")
    args = parser.parse_args()

    # Read the kit's models
    model_dir = pathlib.Path(args.model_dir)
    texts = []
    for name in MODEL_FILES:
        path = model_dir / name
        if not path.is_file():
            sys.exit(f"cell_models: FAIL {path} is missing")
        texts.append(path.read_text())
    kit_text = "\n".join(texts)
    kit_modules = re.findall(r"^module\s+(\w+)" + KIT_SUFFIX, kit_text, re.M)
    if len(kit_modules) < 100:
        sys.exit(f"cell_models: FAIL only {len(kit_modules)} cell models found in {model_dir}")
    print(f"cell_models: {len(kit_modules)} kit cells read from {model_dir}")

    # Rename every cell for each threshold voltage
    # The primitives are guarded by ifdef in the kit's text, so repeating them does no harm.
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w") as models:
        for vt in args.vt:
            models.write(kit_text.replace(KIT_SUFFIX, f"_ASAP7_75t_{vt}"))
            models.write("\n")
            print(f"cell_models: {len(kit_modules)} cells written with suffix _{vt}")
    print(f"cell_models: wrote {output}")


if __name__ == "__main__":
    main()
