import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    source, target, skip_file = sys.argv[1:4]
    with open(skip_file) as handle:
        skip = {unescape(line.strip()) for line in handle if line.strip()}

    with open(source) as handle:
        text = handle.read()

    # NAME MAP
    start = text.find("*NAME_MAP")
    first_net = text.find("\n*D_NET ")
    if start < 0 or first_net < 0:
        sys.exit(f"eco_spef: {source} has no name map or no nets")
    names = {}
    for line in text[start:first_net].splitlines()[1:]:
        parts = line.split(None, 1)
        if len(parts) == 2 and parts[0].startswith("*"):
            names[parts[0]] = unescape(parts[1].strip())

    # NETS
    # Each net runs from its *D_NET line to its *END line. The nets named in
    # the skip file are left out, so that the timer keeps its own values there.
    kept = [text[: first_net + 1]]
    dropped = 0
    position = first_net + 1
    while True:
        end = text.find("*END", position)
        if end < 0:
            break
        end = text.find("\n", end)
        end = len(text) if end < 0 else end + 1
        block = text[position:end]
        header = block.split(None, 2)
        if header[0] != "*D_NET":
            sys.exit(f"eco_spef: unexpected text at offset {position} of {source}")
        name = names.get(header[1], unescape(header[1]))
        if name in skip:
            dropped += 1
        else:
            kept.append(block)
        following = text.find("*D_NET", end)
        if following < 0:
            kept.append(text[end:])
            break
        kept.append(text[end:following])
        position = following

    with open(target, "w") as handle:
        handle.write("".join(kept))
    missing = len(skip) - dropped
    print(f"eco_spef: {dropped} nets left out of {target}, {missing} named nets not in the file")


if __name__ == "__main__":
    main()
