# ----------------------------------------------------------------------------
# provenance.py   File digests and commit names for generated records
# ----------------------------------------------------------------------------

import hashlib
import subprocess


class ProvenanceError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_identity(path):
    return f"{path} (sha256 {sha256(path)[:16]})"


# The commit of the checkout, with -dirty when tracked files differ from it
def commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ProvenanceError(f"cannot name the commit: {error}")
