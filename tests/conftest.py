# -----------------------------------------------------------------------------
# conftest.py  Import path and thread count for the tests
# -----------------------------------------------------------------------------

import os
import pathlib
import sys

# One BLAS thread, set before numpy loads, because the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

CHECKOUT = pathlib.Path(__file__).resolve().parent.parent
if str(CHECKOUT) not in sys.path:
    sys.path.insert(0, str(CHECKOUT))
