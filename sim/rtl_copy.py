import pathlib
import re
import shutil
import subprocess


def make_copy(sources, destination, patches=(), suffix=None, keep=(), folder="rtl"):
    """Copy the files into destination/folder, patch them there with patch -p1, and add the suffix to every module.

    Returns the copies in the given order, less those named in keep (a package that both copies share).
    """
    destination = pathlib.Path(destination)
    shutil.rmtree(destination, ignore_errors=True)
    (destination / folder).mkdir(parents=True)
    copies = []
    for source in sources:
        copy = destination / folder / pathlib.Path(source).name
        shutil.copyfile(source, copy)
        copies.append(copy)

    for patch in patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(destination)], stdin=stream,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")

    # the renamed copy can stand in one simulation beside the original
    if suffix:
        texts = {copy: copy.read_text() for copy in copies}
        names = set()
        for text in texts.values():
            names.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
        pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
        for copy, text in texts.items():
            copy.write_text(pattern.sub(lambda match: match.group(1) + suffix, text))

    return [copy for copy in copies if copy.name not in keep]
