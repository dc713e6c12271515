import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, with its own design.json")
    parser.add_argument("output")
    args = parser.parse_args()

    # Sign-off reads paths from the project's root, so every file of the copy
    # is named through the copy's folder.
    prefix = args.copy.rstrip("/") + "/"
    design = json.load(open(prefix + "design.json"))
    design["files"] = [prefix + path for path in design["files"]]
    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + path for path in design["bench"].get("data", [])]
    design["model"] = prefix + design["model"]
    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
