# Model run: points inside the operating range

The 56 corners of the operating range sit on its edges. Between them, and where a carrier off meets unequal or
lowered levels or a ratio step, the model had run only 4c20 and 4c30 at -17/-17 dBFS. We added a second set of 68
points to `tools/model_run.py` (`--inside`) and ran it like the corners: twenty seeds of 2,457,600 composite samples
per point, every register as the host writes it, the same targets. The set is listed in the specification
(*Operating range*). Every plan has levels of -13, -15 and -19 dBFS on both bands, the bands 5 dB apart (-11/-16
and -16/-11), and each band alone at -16 dBFS. The four-carrier plans add each carrier off at -21/-21, -11/-21 and
-21/-11, carrier 1 of either band at +3 and -3 dB with the bands at -11/-21, and A0 or B0 off with carrier 1 of
the other band at +3 or -3 dB at -11/-11.

The run was `python3 tools/model_run.py --inside --seeds 1 ... 20 --jobs 6 --json ...` on the working tree over
commit `991214c` (model, host formula and RTL as committed). It took 1,360 runs in 3,588 s (60 minutes), 13,856
CPU-seconds, on a machine shared with a release run. No DAC word saturated, no stimulus sample clipped, and the
host marked no point outside its prediction. For comparison we ran the 40 corners of 4c30 and 4c20 again on the
same tree (`--range-plan 4c30 4c20`, seeds 1 to 20, 800 runs in 2,313 s). Their figures are those of the run record
*Model run: operating range*, so nothing of the corner run moved. The figures of plans 30 and 20 are compared with
that record.

## Points

Worst of seeds 1 to 20 (bold: missed). The EVM column gives the carrier nearest its allowance and the share column
the carrier furthest from its prediction (tolerance 10%). "DAC, no DC" has no target, as at the corners.

| Point | g | PAPR (dB) | Worst EVM (allowance) | Gap, pass 3 | Gap, DAC | DAC, no DC | Outer, pass 3 | Outer, DAC | Share |
|---|---|---|---|---|---|---|---|---|---|
| 30@-13/-13 | 0 | 6.968 | **a 3.91% (3.5%)** | +0.090 | -0.086 | +0.073 | +0.070 | +0.071 |  |
| 30@-15/-15 | 0 | 6.968 | **a 3.91% (3.5%)** | +0.126 | -0.127 | +0.096 | +0.092 | +0.087 |  |
| 30@-19/-19 | 1 | 6.968 | **a 3.91% (3.5%)** | +0.070 | -0.512 | +0.251 | +0.054 | +0.131 |  |
| 30@-11/-16 | 0 | 6.977 | **b 4.04% (3.5%)** | +0.094 | -0.078 | +0.077 | +0.079 | +0.075 |  |
| 30@-16/-11 | 0 | 6.978 | **a 4.02% (3.5%)** | +0.091 | -0.084 | +0.071 | +0.068 | +0.066 |  |
| 30@-16/-16-B0 | 1 | 6.972 | **a 4.07% (3.5%)** | +0.059 | -0.363 | +0.243 | +0.044 | +0.102 |  |
| 30@-16/-16-A0 | 1 | 6.973 | **b 4.07% (3.5%)** | +0.058 | -0.362 | +0.241 | +0.044 | +0.101 |  |
| 20@-13/-13 | 0 | 6.991 | **a 4.40% (3.5%)** | +0.150 | -0.121 | +0.118 | +0.020 | +0.021 |  |
| 20@-15/-15 | 0 | 6.991 | **a 4.40% (3.5%)** | +0.189 | -0.189 | +0.139 | +0.024 | +0.025 |  |
| 20@-19/-19 | 1 | 6.991 | **a 4.40% (3.5%)** | +0.115 | -0.763 | +0.307 | +0.019 | +0.036 |  |
| 20@-11/-16 | 0 | 6.996 | **b 4.44% (3.5%)** | +0.150 | -0.105 | +0.119 | +0.020 | +0.021 |  |
| 20@-16/-11 | 0 | 6.996 | **a 4.43% (3.5%)** | +0.145 | -0.114 | +0.113 | +0.020 | +0.019 |  |
| 20@-16/-16-B0 | 1 | 6.972 | **a 4.07% (3.5%)** | +0.077 | -0.469 | +0.288 | +0.015 | +0.025 |  |
| 20@-16/-16-A0 | 1 | 6.973 | **b 4.07% (3.5%)** | +0.078 | -0.472 | +0.289 | +0.014 | +0.024 |  |
| 4c30@-13/-13 | 0 | 6.994 | A1 7.81% (8%) | +0.143 | +0.002 | +0.125 | +0.009 | +0.009 | B0 3.0% |
| 4c30@-15/-15 | 0 | 6.994 | B1 7.82% (8%) | +0.175 | -0.036 | +0.145 | +0.012 | +0.011 | B0 3.2% |
| 4c30@-19/-19 | 1 | 6.994 | A1 7.81% (8%) | +0.122 | -0.365 | +0.248 | +0.009 | +0.017 | B0 3.1% |
| 4c30@-11/-16 | 0 | **7.002** | **B1 8.05% (8%)** | +0.148 | +0.014 | +0.131 | +0.009 | +0.009 | B1 4.4% |
| 4c30@-16/-11 | 0 | **7.003** | **A1 8.12% (8%)** | +0.144 | +0.009 | +0.126 | +0.009 | +0.009 | A1 4.6% |
| 4c30@-16/-16-B0-B1 | 1 | 6.996 | **A1 8.10% (8%)** | +0.113 | -0.235 | +0.237 | +0.008 | +0.014 | A0 2.4% |
| 4c30@-16/-16-A0-A1 | 1 | 6.997 | **B1 8.20% (8%)** | +0.112 | -0.232 | +0.239 | +0.007 | +0.014 | B0 3.1% |
| 4c30@-21/-21-A0 | 2 | **7.012** | B1 6.70% (8%) | +0.086 | -0.696 | +0.480 | +0.004 | +0.021 | A1 8.8% |
| 4c30@-21/-21-A1 | 1 | 6.980 | B1 7.14% (8%) | +0.132 | -0.483 | +0.311 | +0.020 | +0.040 | A0 3.3% |
| 4c30@-21/-21-B0 | 2 | **7.011** | A1 6.62% (8%) | +0.088 | -0.702 | +0.474 | +0.005 | +0.020 | B1 8.6% |
| 4c30@-21/-21-B1 | 1 | 6.980 | A1 7.04% (8%) | +0.132 | -0.478 | +0.314 | +0.020 | +0.040 | B0 2.7% |
| 4c30@-11/-21-A0 | 1 | **7.264** | A1 5.30% (8%) | +0.352 | -0.120 | +0.465 | +0.009 | +0.010 | **B0 20.0%** |
| 4c30@-11/-21-A1 | 0 | 6.987 | B1 6.94% (8%) | +0.154 | -0.010 | +0.133 | +0.070 | +0.068 | B1 6.0% |
| 4c30@-11/-21-B0 | 0 | **7.005** | A0 3.50% (3.5%) | +0.159 | +0.004 | +0.139 | +0.009 | +0.009 | **B1 21.4%** |
| 4c30@-11/-21-B1 | 0 | **7.006** | **A0 3.53% (3.5%)** | +0.207 | +0.051 | +0.184 | +0.020 | +0.020 | B0 8.1% |
| 4c30@-21/-11-A0 | 0 | **7.005** | **B0 3.53% (3.5%)** | +0.157 | +0.002 | +0.137 | +0.009 | +0.009 | **A1 22.9%** |
| 4c30@-21/-11-A1 | 0 | **7.007** | **B0 3.57% (3.5%)** | +0.167 | +0.017 | +0.147 | +0.013 | +0.013 | A0 8.3% |
| 4c30@-21/-11-B0 | 1 | **7.254** | B1 5.37% (8%) | +0.240 | -0.200 | +0.373 | +0.005 | +0.006 | **A0 19.1%** |
| 4c30@-21/-11-B1 | 0 | 6.986 | A1 6.99% (8%) | +0.163 | -0.000 | +0.142 | +0.079 | +0.079 | A1 6.4% |
| 4c30@-11/-21,A+3dB | 0 | **7.032** | **A1 8.63% (8%)** | +0.195 | +0.031 | +0.172 | +0.006 | +0.006 | B0 4.1% |
| 4c30@-11/-21,A-3dB | 0 | 6.999 | **B1 8.04% (8%)** | +0.130 | -0.005 | +0.113 | +0.017 | +0.018 | B1 5.7% |
| 4c30@-11/-21,B+3dB | 0 | **7.009** | **B1 8.53% (8%)** | +0.174 | +0.018 | +0.151 | +0.010 | +0.010 | B1 5.7% |
| 4c30@-11/-21,B-3dB | 0 | **7.009** | **B1 8.24% (8%)** | +0.157 | +0.009 | +0.140 | +0.010 | +0.010 | B0 4.3% |
| 4c30@-11/-11-A0,B+3dB | 0 | **7.033** | B1 6.98% (8%) | +0.331 | +0.144 | +0.304 | +0.009 | +0.010 | A1 9.0% |
| 4c30@-11/-11-A0,B-3dB | 0 | **7.001** | B0 2.82% (3.5%) | +0.141 | -0.007 | +0.121 | +0.007 | +0.007 | A1 8.9% |
| 4c30@-11/-11-B0,A+3dB | 0 | **7.031** | A1 6.96% (8%) | +0.213 | +0.033 | +0.186 | +0.005 | +0.005 | B1 8.4% |
| 4c30@-11/-11-B0,A-3dB | 0 | **7.001** | A0 2.81% (3.5%) | +0.144 | -0.002 | +0.126 | +0.007 | +0.007 | B1 8.6% |
| 4c20@-13/-13 | 0 | 6.990 | A1 3.06% (3.5%) | +0.274 | -0.072 | +0.223 | +0.028 | +0.028 | B1 1.5% |
| 4c20@-15/-15 | 0 | 6.990 | A1 3.06% (3.5%) | +0.321 | -0.166 | +0.243 | +0.032 | +0.033 | B1 1.5% |
| 4c20@-19/-19 | 1 | 6.989 | A1 3.06% (3.5%) | +0.207 | -0.729 | +0.402 | +0.027 | +0.040 | B1 1.5% |
| 4c20@-11/-16 | 0 | 6.994 | A1 3.08% (3.5%) | +0.245 | -0.071 | +0.200 | +0.023 | +0.022 | B0 2.3% |
| 4c20@-16/-11 | 0 | 6.992 | B1 3.09% (3.5%) | +0.388 | +0.057 | +0.340 | +0.026 | +0.025 | B1 2.0% |
| 4c20@-16/-16-B0-B1 | 1 | 6.961 | A1 2.68% (3.5%) | +0.082 | -0.425 | +0.306 | +0.013 | +0.022 | A1 2.3% |
| 4c20@-16/-16-A0-A1 | 1 | 6.960 | B1 2.68% (3.5%) | +0.088 | -0.423 | +0.303 | +0.013 | +0.021 | B1 2.2% |
| 4c20@-21/-21-A0 | 1 | **7.028** | B1 2.70% (3.5%) | +0.272 | -0.956 | +0.609 | +0.041 | +0.069 | B1 3.5% |
| 4c20@-21/-21-A1 | 1 | 6.991 | B0 2.74% (3.5%) | +0.197 | -0.842 | +0.456 | +0.033 | +0.058 | B1 2.7% |
| 4c20@-21/-21-B0 | 1 | **7.029** | A1 2.71% (3.5%) | +0.323 | -0.927 | +0.648 | +0.035 | +0.062 | A1 3.7% |
| 4c20@-21/-21-B1 | 1 | 6.994 | A0 2.77% (3.5%) | +0.337 | -0.745 | +0.576 | +0.089 | +0.112 | A1 2.6% |
| 4c20@-11/-21-A0 | 1 | **7.452** | A1 2.65% (3.5%) | **+2.726** | **+0.901** | +2.644 | +0.116 | +0.120 | **B0 26.0%** |
| 4c20@-11/-21-A1 | 0 | **7.087** | A0 2.63% (3.5%) | +0.309 | -0.004 | +0.268 | +0.053 | +0.052 | **B1 13.5%** |
| 4c20@-11/-21-B0 | 0 | 6.984 | A1 2.83% (3.5%) | +0.206 | -0.102 | +0.168 | +0.017 | +0.018 | **B1 14.0%** |
| 4c20@-11/-21-B1 | 0 | 6.986 | A1 2.96% (3.5%) | +0.302 | -0.013 | +0.258 | +0.032 | +0.031 | B0 7.3% |
| 4c20@-21/-11-A0 | 0 | 6.984 | B1 2.82% (3.5%) | +0.413 | +0.077 | +0.368 | +0.048 | +0.049 | **A1 15.0%** |
| 4c20@-21/-11-A1 | 0 | 6.985 | B1 2.95% (3.5%) | +0.209 | -0.093 | +0.170 | +0.023 | +0.024 | A0 7.4% |
| 4c20@-21/-11-B0 | 1 | **7.480** | B1 2.64% (3.5%) | **+3.485** | **+1.432** | +3.318 | +0.326 | +0.327 | **A0 24.6%** |
| 4c20@-21/-11-B1 | 0 | **7.075** | B0 2.62% (3.5%) | +0.217 | -0.089 | +0.175 | +0.024 | +0.025 | **A1 15.0%** |
| 4c20@-11/-21,A+3dB | 0 | **7.002** | A1 3.44% (3.5%) | +0.432 | +0.024 | +0.376 | +0.037 | +0.037 | B0 5.4% |
| 4c20@-11/-21,A-3dB | 0 | 6.999 | **A1 3.59% (3.5%)** | +0.214 | -0.061 | +0.177 | +0.026 | +0.027 | B0 8.6% |
| 4c20@-11/-21,B+3dB | 0 | 6.987 | B1 3.23% (3.5%) | +0.295 | -0.034 | +0.253 | +0.026 | +0.025 | B1 7.7% |
| 4c20@-11/-21,B-3dB | 0 | 6.988 | B1 3.23% (3.5%) | +0.216 | -0.091 | +0.173 | +0.021 | +0.022 | B0 6.4% |
| 4c20@-11/-11-A0,B+3dB | 0 | **7.072** | B1 2.92% (3.5%) | **+0.944** | +0.362 | +0.852 | +0.030 | +0.029 | B0 6.1% |
| 4c20@-11/-11-A0,B-3dB | 0 | **7.071** | A1 2.96% (3.5%) | **+0.579** | +0.204 | +0.523 | +0.070 | +0.070 | B1 6.6% |
| 4c20@-11/-11-B0,A+3dB | 0 | **7.068** | A1 2.94% (3.5%) | +0.465 | -0.044 | +0.387 | +0.022 | +0.022 | A0 6.8% |
| 4c20@-11/-11-B0,A-3dB | 0 | **7.078** | B1 2.99% (3.5%) | **+0.509** | +0.138 | +0.455 | +0.034 | +0.034 | A1 6.5% |

Of the 68 points, 20 meet every target (7 at 4c30, 13 at 4c20). The 14 points of plans 30 and 20 miss only
release 1.0's EVM, at 3.91 to 4.07% (30) and 4.07 to 4.44% (20) against 3.91 to 4.21% and 4.06 to 4.42% at their
corners. The 34 others miss 76 targets, and each is listed per point in `make model-run`, on a second command line
with its own list (`MODEL_INSIDE_LISTED`).

## Misses

Each missed target with its worst seed, the number of seeds over the target in parentheses, and the same figure
at the two nearest corners.

| Point | Missed (seeds over) | Nearest corners | Their figures |
|---|---|---|---|
| 4c30@-11/-16 | PAPR 7.002 dB (7); EVM B1 8.050% (3) | -11/-11 and -11/-21 | PAPR 6.994 dB / 7.009 dB; EVM B1 7.820% / 8.322% |
| 4c30@-16/-11 | PAPR 7.003 dB (9); EVM A1 8.121% (5); EVM B1 8.049% (1) | -11/-11 and -21/-11 | PAPR 6.994 dB / 7.009 dB; EVM A1 7.808% / 8.380%; EVM B1 7.820% / 8.320% |
| 4c30@-16/-16-B0-B1 | EVM A0 3.500% (1); EVM A1 8.096% (7) | -11/-11-B0-B1 and -21/-21-B0-B1 | EVM A0 3.499% / 3.500%; EVM A1 8.095% / 8.101% |
| 4c30@-16/-16-A0-A1 | EVM B0 3.548% (3); EVM B1 8.201% (8) | -11/-11-A0-A1 and -21/-21-A0-A1 | EVM B0 3.525% / 3.547%; EVM B1 8.173% / 8.202% |
| 4c30@-21/-21-A0 | PAPR 7.012 dB (20) | -11/-11-A0 and -21/-21 | PAPR 7.011 dB / 6.994 dB |
| 4c30@-21/-21-B0 | PAPR 7.011 dB (20) | -11/-11-B0 and -21/-21 | PAPR 7.011 dB / 6.994 dB |
| 4c30@-11/-21-A0 | PAPR 7.264 dB (20); share B0 20.0% (20) | -11/-11-A0 and -11/-21 | PAPR 7.011 dB / 7.009 dB; share B0 6.5% / 2.5% |
| 4c30@-11/-21-B0 | PAPR 7.005 dB (19); share B1 21.4% (20) | -11/-11-B0 and -11/-21 | PAPR 7.011 dB / 7.009 dB; share B1 8.6% / 5.0% |
| 4c30@-11/-21-B1 | PAPR 7.006 dB (20); EVM A0 3.532% (4); EVM A1 8.021% (3) | -11/-11-B1 and -11/-21 | PAPR 6.980 dB / 7.009 dB; EVM A0 3.025% / 3.601%; EVM A1 7.045% / 8.259% |
| 4c30@-21/-11-A0 | PAPR 7.005 dB (20); share A1 22.9% (20); EVM B0 3.528% (2) | -11/-11-A0 and -21/-11 | PAPR 7.011 dB / 7.009 dB; share A1 8.8% / 5.3%; EVM B0 2.902% / 3.635% |
| 4c30@-21/-11-A1 | PAPR 7.007 dB (20); EVM B0 3.568% (6); EVM B1 8.106% (5) | -11/-11-A1 and -21/-11 | PAPR 6.980 dB / 7.009 dB; EVM B0 3.062% / 3.635%; EVM B1 7.134% / 8.320% |
| 4c30@-21/-11-B0 | PAPR 7.254 dB (20); share A0 19.1% (20) | -11/-11-B0 and -21/-11 | PAPR 7.011 dB / 7.009 dB; share A0 4.8% / 3.6% |
| 4c30@-11/-21,A+3dB | PAPR 7.032 dB (20); EVM A0 3.704% (20); EVM A1 8.634% (20); EVM B0 3.704% (20); EVM B1 8.597% (20) | -11/-11,A+3dB and -11/-21 | PAPR 7.004 dB / 7.009 dB; EVM A0 3.462% / 3.601%; EVM A1 8.139% / 8.259%; EVM B0 3.460% / 3.546%; EVM B1 8.044% / 8.322% |
| 4c30@-11/-21,A-3dB | EVM A0 3.501% (1); EVM B1 8.039% (3) | -11/-11,A-3dB and -11/-21 | EVM A0 3.309% / 3.601%; EVM B1 7.672% / 8.322% |
| 4c30@-11/-21,B+3dB | PAPR 7.009 dB (20); EVM A0 3.605% (14); EVM A1 8.363% (18); EVM B0 3.643% (19); EVM B1 8.527% (20) | -11/-11,B+3dB and -11/-21 | PAPR 7.005 dB / 7.009 dB; EVM A0 3.455% / 3.601%; EVM A1 8.034% / 8.259%; EVM B0 3.461% / 3.546%; EVM B1 8.107% / 8.322% |
| 4c30@-11/-21,B-3dB | PAPR 7.009 dB (20); EVM A0 3.605% (10); EVM A1 8.239% (9); EVM B0 3.542% (5); EVM B1 8.240% (11) | -11/-11,B-3dB and -11/-21 | PAPR 6.989 dB / 7.009 dB; EVM A0 3.306% / 3.601%; EVM A1 7.676% / 8.259%; EVM B0 3.301% / 3.546%; EVM B1 7.583% / 8.322% |
| 4c30@-11/-11-A0,B+3dB | PAPR 7.033 dB (20) | -11/-11-A0 and -11/-11,B+3dB | PAPR 7.011 dB / 7.005 dB |
| 4c30@-11/-11-A0,B-3dB | PAPR 7.001 dB (2) | -11/-11-A0 and -11/-11,B-3dB | PAPR 7.011 dB / 6.989 dB |
| 4c30@-11/-11-B0,A+3dB | PAPR 7.031 dB (20) | -11/-11-B0 and -11/-11,A+3dB | PAPR 7.011 dB / 7.004 dB |
| 4c30@-11/-11-B0,A-3dB | PAPR 7.001 dB (1) | -11/-11-B0 and -11/-11,A-3dB | PAPR 7.011 dB / 6.989 dB |
| 4c20@-21/-21-A0 | PAPR 7.028 dB (17) | -11/-11-A0 and -21/-21 | PAPR 7.027 dB / 6.990 dB |
| 4c20@-21/-21-B0 | PAPR 7.029 dB (19) | -11/-11-B0 and -21/-21 | PAPR 7.029 dB / 6.990 dB |
| 4c20@-11/-21-A0 | PAPR 7.452 dB (20); gap, pass 3 +2.726 dB (17); gap, DAC +0.901 dB (2); share B0 26.0% (20); share B1 21.4% (20) | -11/-11-A0 and -11/-21 | PAPR 7.027 dB / 6.988 dB; gap, pass 3 +0.382 dB / +0.228 dB; gap, DAC -0.028 dB / -0.088 dB; share B0 1.4% / 3.2%; share B1 3.3% / 2.1% |
| 4c20@-11/-21-A1 | PAPR 7.087 dB (20); share B1 13.5% (18) | -11/-11-A1 and -11/-21 | PAPR 6.992 dB / 6.988 dB; share B1 2.7% / 2.1% |
| 4c20@-11/-21-B0 | share B1 14.0% (20) | -11/-11-B0 and -11/-21 | share B1 1.5% / 2.1% |
| 4c20@-21/-11-A0 | share A1 15.0% (20) | -11/-11-A0 and -21/-11 | share A1 2.5% / 1.6% |
| 4c20@-21/-11-B0 | PAPR 7.480 dB (20); gap, pass 3 +3.485 dB (13); gap, DAC +1.432 dB (2); share A0 24.6% (20); share A1 21.4% (20) | -11/-11-B0 and -21/-11 | PAPR 7.029 dB / 6.987 dB; gap, pass 3 +0.491 dB / +0.389 dB; gap, DAC +0.070 dB / +0.046 dB; share A0 1.6% / 1.6%; share A1 3.3% / 1.6% |
| 4c20@-21/-11-B1 | PAPR 7.075 dB (20); share A1 15.0% (19) | -11/-11-B1 and -21/-11 | PAPR 6.994 dB / 6.987 dB; share A1 2.6% / 1.6% |
| 4c20@-11/-21,A+3dB | PAPR 7.002 dB (1) | -11/-11,A+3dB and -11/-21 | PAPR 6.998 dB / 6.988 dB |
| 4c20@-11/-21,A-3dB | EVM A1 3.595% (18); EVM B0 3.506% (1); EVM B1 3.551% (8) | -11/-11,A-3dB and -11/-21 | EVM A1 3.328% / 3.065%; EVM B0 3.365% / 3.008%; EVM B1 3.401% / 3.052% |
| 4c20@-11/-11-A0,B+3dB | PAPR 7.072 dB (20); gap, pass 3 +0.944 dB (4) | -11/-11-A0 and -11/-11,B+3dB | PAPR 7.027 dB / 6.996 dB; gap, pass 3 +0.382 dB / +0.425 dB |
| 4c20@-11/-11-A0,B-3dB | PAPR 7.071 dB (20); gap, pass 3 +0.579 dB (1) | -11/-11-A0 and -11/-11,B-3dB | PAPR 7.027 dB / 6.987 dB; gap, pass 3 +0.382 dB / +0.256 dB |
| 4c20@-11/-11-B0,A+3dB | PAPR 7.068 dB (20) | -11/-11-B0 and -11/-11,A+3dB | PAPR 7.029 dB / 6.998 dB |
| 4c20@-11/-11-B0,A-3dB | PAPR 7.078 dB (20); gap, pass 3 +0.509 dB (1) | -11/-11-B0 and -11/-11,A-3dB | PAPR 7.029 dB / 6.987 dB; gap, pass 3 +0.491 dB / +0.271 dB |

Levels between the corners behave like the corners. With both bands equal (-13, -15, -19) every plan gives its
reference figures, and at 4c20 the pass 3 gap peaks at +0.321 dB at -15/-15, where `g` is still 0. With the bands 5
dB apart, 4c20 meets everything and 4c30 lands between its reference and its corners 10 dB apart (PAPR 7.002 and
7.003 dB, EVM up to 8.12% of 8%). A band alone at -16 dBFS gives the figures of the band-alone corners at -11 and
-21 dBFS (B1 of 4c30 at 8.201% against 8.173% and 8.202%), so no band-alone pattern shows beyond the known one at
4c30. A carrier off at -21/-21 gives the figures of the same carrier off at -11/-11 (PAPR 7.011 and 7.012 dB at
4c30, 7.027 to 7.029 dB at 4c20), so the composite gain carries the carrier-off corners down to the low level
unchanged.

A carrier off with the bands unequal is the one new pattern. At every one of these points that misses a share, the
carriers of the quieter band take less correction than predicted, by 13.5 to 26.0% (at most 8.8% off at any corner).
The host uses the band coherence factor of the levels with every carrier on there (1.108 and 0.903 at 10 dB). The
four points where the wide carrier of the louder band is off (4c30 and 4c20 at -11/-21 with A0 off and at -21/-11
with B0 off) are the only points of the group at `g = 1`, and they are the worst of the set. They miss PAPR on every
seed (7.254 to 7.480 dB against 6.987 to 7.029 dB at the neighbouring corners). At 4c20 the gap at the pass 3 output
reaches +2.726 and +3.485 dB, over 0.5 dB on 17 and 13 of 20 seeds (seed means +0.96 and +0.97 dB), and the gap at
the DAC words +0.901 and +1.432 dB, with no saturated word. The host writes the same weights and shares there as at
4c20@-11/-21 with every carrier on (`PASSn_WEIGHT_A` 48640, `PASSn_WEIGHT_A1` 3072, `PASSn_SHARE1` 7) and predicts a
gap rise of +0.10 dB. The points of the group at `g = 0` miss PAPR by up to 0.087 dB. None of these points was
traced.

A ratio step adds to the level difference and to a carrier off. At 4c30 with the bands at -11/-21 and carrier 1
raised by 3 dB, all four carriers miss their EVM on 14 to 20 seeds (A1 at 8.634% of 8% with A1 raised, against
8.139% at -11/-11 with A1 raised and 8.259% at -11/-21). At 4c20 with A1 lowered by 3 dB at -11/-21, A1 is over 3.5%
on 18 seeds (at worst 3.595%, against 3.328% and 3.065%), the first EVM miss of 4c20 anywhere in the range. With a
wide carrier off and carrier 1 of the other band stepped at -11/-11, 4c20 misses PAPR on every seed (7.068 to 7.078
dB against 7.027 and 7.029 dB with the carrier off alone), and with A0 off and B1 raised the pass 3 gap reaches
+0.944 dB on seed 3 (four seeds over).

## Not run

No point of this set ran in RTL, apart from the four top-level cases that take a point of it in traffic
(*Verification*, range cases). Plans 30 and 20 were not rerun at their corners. `make model-run` was not run as
a whole in this run: the second line's list of misses was checked against this run's figures, which the model
repeats exactly. The four worst points were traced afterwards (run record *Model run: carrier off with the bands
at different levels*). No point near a step of the gain other than 4c20 and 4c30 at -17/-17 dBFS (run record
*Model run: operating range*) was run.

A point's name gives the band's level with every carrier on, so a carrier off at -21 dBFS leaves its band lower.
At the 16 points with a carrier off in a band at -21 dBFS that band carries -22.2 to -27.0 dBFS (band A of 4c30 at
-27.0 dBFS with A0 off at -21/-21), below the range of the specification, whose band power is the sum of the
carriers that are on. Those points are run for their margin. Their misses (PAPR at 4c30 and 4c20 with A0 or B0
off at -21/-21, 4c30 at -11/-21 with B0 or B1 off and at -21/-11 with A0 or A1 off, and the share misses of 4c20
at -11/-21 with B0 off and at -21/-11 with A0 off) are listed like the others but are not misses of the range. The
corners, with a carrier off only at -11/-11, go no lower than -17.0 dBFS.
