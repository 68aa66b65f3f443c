# Frame order after a resume, and link counters across a framing loss

`link_resume_tests` makes one far end send single bad-CRC frames, each after
the replay of the one before, until the router loses framing and retrains,
and the link resumes. Both tests failed on ae22d9c at 90 and 75 MHz
(`pytest -n 3 tests/top/test_link_resume.py tests/top/test_framing_loss.py`).

With frames 0 to 2 from the router unacknowledged and a new TLP queued in
the router while the link trained, the first TLP frame after the resume was
the new frame 3, on both links and at both clocks, and the replay of 0, 1, 2
and 3 followed. The far end saw 14 idle words before frame 3. When the new TLP
is sent only after the resume instead (a trial edit of the test, not
committed), the replay from 0 comes first and the test passes, so the check
separates the two cases.

| Loss | Link | Bad frames (90 / 75 MHz) | FRAMING_LOST | RETRAIN_FRAMING | CRC errors | NAKs | Replays |
|---|---|---|---|---|---|---|---|
| 1 | host | 10 / 8 | 2 | 1 | 10 / 8 | 0 | 1 |
| 2 | SoC | 8 / 8 | 2 | 1 | 8 / 8 | 0 | 1 |
| 3 | host | 8 / 8 | 2 | 1 | 8 / 8 | 0 | 1 |

Every FRAMING_LOST (and counter 27 or 31) read 2 where one loss happened.
The other counters matched what the far end sent, and the link that did not
fail counted nothing. REPLAYS read 0 before the first loss, so its 1 is the
resume's own replay. At 90 MHz the router needed 10 bad frames on the host
link for its first loss, although the eight before the ninth lay within
about 800 received words. We did not look into why.

Runs took 150 to 175 s for each frame-order case and 245 s for the counter
test, with the builds already made.
