import os


def rewrite(path, text):
    new = path.with_name(path.name + ".new")
    new.write_text(text)
    os.replace(new, path)
