# Throughput and resolution versus input rate

Commit: the sweep was run again on the model of commit c2f5ddc, with the baseline averages taking turns and the shorter default lengths (L0 2, L1 5, L2 8). Throughput and filter shares are unchanged from the first sweep, and every FWHM moved by less than its statistical error. Rerun with `make model-rates`.

Command: `make model-rates`, which runs
`build/model/ballast-model rates --jobs 2 --out runs/model_rates/rates.txt`.
The generated table is `rates.txt` beside this record. The sweep took 64 s of wall
time on two cores.

## Settings

One channel was simulated, because the channels do not interact before the spectra.
The filters are the interface reset values except `FAST_THR`, which is 300 instead of
80. The generator's white noise of 10 counts gives 40 counts rms on the fast filter,
so 80 would trigger on noise. `GAIN_k` is 16,384, 5,461, 2,048 and 1,024, so one
energy LSB is 2 eV for every filter.

The generator ran with its defaults (doc/model.rst, Generator): 8.0 eV per ADC count,
10 counts of white noise, a leakage ramp of 0.05 counts per sample, resets from 15,000
to 1,000 counts with an inhibit pin 8 samples ahead for 40 samples, rise times of 2 to
5 samples, Mn K-alpha and K-beta (ratio 0.13) over a 20% flat continuum from 1 to 10
keV, Fano factor 0.115. Point `i` of the sweep uses seed `1 + i`.

Each point ran in 10 ms steps until about 20,000 accepted events lay within 200 eV of
K-alpha. The FWHM comes from a Poisson maximum-likelihood fit of a Gaussian on a flat
background over +/-2.5 sigma of the calibrated spectrum, and its error is the
statistical one from the inverse Fisher matrix. The throughput is the output count
rate over the true input rate of the generator.

## Results

| Input | Simulated s | Photons | Triggers/s | Output/s | Throughput | Live | FWHM (eV) | Fit counts | Filter share 0/1/2/3 (%) |
|---|---|---|---|---|---|---|---|---|---|
| 10 k | 2.95 | 29,897 | 10 k | 9.5 k | 95.4% | 99.7% | 117.7 ± 1.6 | 19,771 | 1 / 3 / 4 / 93 |
| 20 k | 1.51 | 30,173 | 20 k | 18.6 k | 93.2% | 99.5% | 119.1 ± 1.5 | 19,787 | 2 / 5 / 7 / 86 |
| 50 k | 0.63 | 31,431 | 49 k | 45.6 k | 91.2% | 99.0% | 118.1 ± 1.6 | 19,942 | 5 / 11 / 15 / 69 |
| 100 k | 0.33 | 32,677 | 95 k | 87.5 k | 87.5% | 98.0% | 121.5 ± 1.6 | 19,706 | 10 / 20 / 23 / 47 |
| 200 k | 0.19 | 37,976 | 182 k | 163.5 k | 81.7% | 96.2% | 122.5 ± 1.6 | 20,627 | 18 / 32 / 27 / 23 |
| 500 k | 0.10 | 49,999 | 397 k | 330.9 k | 66.2% | 90.5% | 126.7 ± 1.7 | 20,434 | 39 / 43 / 15 / 2 |
| 1 M | 0.09 | 89,987 | 622 k | 454.1 k | 45.4% | 81.1% | 129.7 ± 1.7 | 21,946 | 62 / 35 / 3 / 0 |
| 1.5 M | 0.09 | 135,205 | 732 k | 462.5 k | 30.8% | 71.8% | 133.7 ± 1.9 | 19,817 | 75 / 24 / 1 / 0 |
| 2 M | 0.12 | 240,110 | 759 k | 413.9 k | 20.7% | 62.6% | 135.1 ± 1.8 | 21,085 | 84 / 16 / 0 / 0 |
| 3 M | 0.23 | 689,535 | 669 k | 248.3 k | 8.3% | 44.4% | 129.7 ± 1.9 | 19,976 | 92 / 8 / 0 / 0 |

The lines printed during the run:

```
rates: 10000 cps, 2.950 s simulated, 28151 accepted, FWHM 117.7 eV
rates: 1000000 cps, 0.090 s simulated, 40868 accepted, FWHM 129.7 eV
rates: 1500000 cps, 0.090 s simulated, 41623 accepted, FWHM 133.7 eV
rates: 3000000 cps, 0.230 s simulated, 57116 accepted, FWHM 129.7 eV
```

## Observations

The output rate peaks at about 460 kcps for an input of 1 to 1.5 Mcps and falls to 250
kcps at 3 Mcps. Above the peak, the fast channel itself loses counts: triggers per
second stop rising at about 760 k while the input goes on to 3 M. Pulses within one
fast trapezoid give a single trigger, and resets come every 6.6 us at 3 Mcps, each
with at least 240 cycles of inhibit. Rejections are then shared between pile-up
(35,000) and inhibit (62,000), and the live fraction is 44%.

The FWHM follows the filter mix. At 10 kcps, where 93% of the events use filter 3, it
is 118 eV, near the Fano limit of 117.2 eV for 5,899 eV, because white noise alone
contributes little with a 3.9 us rise. It reaches about 134 to 135 eV from 1.5 Mcps, where
filter 0 takes three quarters of the events. The 3 Mcps value lies 5.4 eV below the
2 Mcps one, about twice their combined error, and was not investigated further.

The generator has only white noise, so the spread between the shortest and the
longest filter is smaller than with a real detector, whose 1/f and parallel noise
weigh on the short filters. The baseline average used for K-alpha (`L1`, 128 samples)
is short against the 522-sample window of filter 3, so by estimate the baseline
subtraction about doubles the electronic noise variance of that filter. Neither changes the throughput figures.

## Not checked

Each point is one seed and one channel. The K-alpha line has no natural width. The
model has not yet been compared with the RTL on these traces, so the table is only as
good as the model's agreement with the specification.
