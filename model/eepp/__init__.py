# Cooma-EEPP reference model
