# Havre-ESP reference model

from .fft import bins_in_order, fft, twiddle
from .havre_esp import CaseResult, Drive, End, Reset, run_case
from .reference import SINE, mix, mix_pulse, reference, sine
from .spectrum import boundaries, power, slice_map
from .timing import AmbiguousTiming, SpecGap
