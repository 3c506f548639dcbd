# The top patch of functional ECO 1 before the functional fixes (design review,
# section Functional fixes of release 1.1), as it stood at 82fd0a2. No layout
# reads it; make eco1-bench-before-fixes runs the ECO's bench on it.
