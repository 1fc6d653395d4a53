"""Final layout and sign-off folder of each level that the hand-off reads."""

import argparse
from pathlib import Path


def level_folder(text):
    level, separator, folder = text.partition("=")
    if not separator or not level or not folder:
        raise argparse.ArgumentTypeError(f"{text!r} is not LEVEL=FOLDER")
    return level, Path(folder)


def add_arguments(parser):
    parser.add_argument("--layout", action="append", type=level_folder, default=[], metavar="LEVEL=FOLDER",
                        help="folder of a level's final layout, in place of BUILD/LEVEL")
    parser.add_argument("--signoff", action="append", type=level_folder, default=[], metavar="LEVEL=FOLDER",
                        help="sign-off folder of a level, in place of BUILD/signoff_LEVEL")


class Sources:
    """build/LEVEL and build/signoff_LEVEL, unless a level's folders are named on the command line."""

    def __init__(self, build, levels, layouts=(), signoffs=()):
        self.layout = {level: (Path(build) / level).resolve() for level in levels}
        self.signoff = {level: (Path(build) / f"signoff_{level}").resolve() for level in levels}
        for given, folders in ((layouts, self.layout), (signoffs, self.signoff)):
            for level, folder in given:
                if level not in folders:
                    raise ValueError(f"{level} is not one of {', '.join(levels)}")
                folders[level] = Path(folder).resolve()

    @classmethod
    def from_arguments(cls, parser, args, levels):
        try:
            return cls(args.build, levels, args.layout, args.signoff)
        except ValueError as error:
            parser.error(str(error))

    def arguments(self):
        """The options that name every level's folders, for a script run from this one."""
        words = []
        for level in self.layout:
            words += ["--layout", f"{level}={self.layout[level]}", "--signoff", f"{level}={self.signoff[level]}"]
        return words

    def describe(self, level):
        return (f"{level} {self.layout[level] / 'final.odb'}, extraction "
                f"{self.signoff[level] / 'parasitics'}")
