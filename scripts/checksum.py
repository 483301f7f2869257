"""sha1 of a file, read in blocks, for the scripts that name the layouts and views they read."""
import hashlib


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()
