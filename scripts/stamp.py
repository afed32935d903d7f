import hashlib
import pathlib
import sys


def files_of(word):
    path = pathlib.Path(word)
    if path.is_dir():
        return sorted(item for item in path.rglob("*") if item.is_file())
    if path.is_file():
        return [path]
    sys.exit(f"stamp: {word} does not exist")


def main():
    stamp = pathlib.Path(sys.argv[1])
    words = sys.argv[2:]
    split = words.index("--") if "--" in words else len(words)
    digest = hashlib.sha256()
    for word in words[:split]:
        for path in files_of(word):
            digest.update(f"{path}\n".encode())
            digest.update(hashlib.sha256(path.read_bytes()).digest())
    for word in words[split + 1:]:
        digest.update(f"{word}\n".encode())
    value = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees the date move with the content.
    if not stamp.is_file() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)


if __name__ == "__main__":
    main()
