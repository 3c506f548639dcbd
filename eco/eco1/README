# Patches of functional ECO 1, applied in name order by make eco1-src.
