# Settings of the 1 GHz speed grade, read by every stage after the level's own settings
