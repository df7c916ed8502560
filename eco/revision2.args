+identifier=52524602
