# Cooma-EEPP repair after placement

# Bar the cells that the other steps bar, since this step reads no such setting
set_dont_use $::env(DONT_USE_CELLS)
