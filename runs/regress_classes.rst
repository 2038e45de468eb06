Fault classes of release 1.2's bench fix
========================================

Written by scripts/regress_classes.sh (make regress-classes) at commit c46821a. Each variant is release 1.1's bench with the named class patches of tests/regress/classes applied, run by scripts/regress.py over expiry 1 to 400, axi 1 to 400 and random 1 to 200. ABCDE is release 1.2's bench.

.. list-table:: Failed runs
   :header-rows: 1

   * - variant
     - expiry
     - axi
     - random
     - all
   * - none (release 1.1)
     - 163
     - 127
     - 5
     - 295
   * - A
     - 0
     - 127
     - 5
     - 132
   * - A+B
     - 0
     - 67
     - 5
     - 72
   * - A+B+C
     - 0
     - 181
     - 0
     - 181
   * - A+B+C+D
     - 0
     - 0
     - 0
     - 0
   * - A+B+C+D+E
     - 0
     - 0
     - 0
     - 0
   * - B+C+D+E
     - 163
     - 0
     - 0
     - 163
   * - A+C+D+E
     - 0
     - 111
     - 0
     - 111
   * - A+B+D+E
     - 0
     - 33
     - 7
     - 40
   * - A+B+C+E
     - 0
     - 180
     - 0
     - 180

.. list-table:: Seeds by class
   :header-rows: 1

   * - class
     - release 1.1's failures that the cumulative step first fixes
     - failures with only this fix left out
   * - A (scanner_load)
     - expiry (163): 5 6 9 14 17 19 20 21 22 23 24 25 27 29 30 31 34 35 36 37 44 48 50 51 53 54 57 58 63 68 70 71 72 73 76 80 81 82 87 88 90 94 95 100 101 105 107 111 118 119 121 125 130 131 132 133 137 146 148 150 153 155 158 159 161 163 165 167 170 173 176 177 180 181 183 184 185 188 193 194 195 197 199 200 203 204 209 211 213 214 215 221 222 225 228 230 231 232 233 234 235 241 242 243 245 246 248 249 256 257 263 265 268 270 271 274 276 282 283 287 292 294 297 299 300 303 306 307 309 310 311 314 317 328 330 331 339 344 348 351 354 357 358 363 364 365 369 370 371 372 373 374 376 382 386 387 388 391 393 394 395 397 398
     - expiry (163): 2 5 6 9 14 16 17 19 20 21 22 25 26 27 28 30 31 34 35 36 37 41 50 51 53 57 58 59 68 70 71 72 73 76 79 80 81 82 87 90 95 97 100 101 105 106 107 111 118 119 121 123 130 131 132 133 136 144 146 155 156 158 161 163 165 167 170 171 173 174 176 177 180 183 184 185 187 193 194 197 199 200 203 204 209 211 213 214 215 221 222 225 228 230 231 232 233 234 235 239 241 242 243 245 246 248 249 253 257 263 265 268 271 274 276 281 282 283 287 292 294 297 299 300 303 306 307 309 311 314 317 324 328 331 332 333 335 338 342 348 351 354 357 358 363 364 367 369 370 371 372 373 374 375 382 386 387 388 391 393 395 397 398
   * - B (write_history)
     - axi (60): 3 10 19 26 29 37 38 40 41 43 48 53 70 75 82 87 99 105 109 114 120 136 141 156 158 164 180 186 190 212 225 242 243 248 252 262 269 271 276 285 287 295 307 310 314 320 323 325 326 351 354 356 359 361 368 369 370 373 380 383
     - axi (111): 10 28 30 32 33 36 38 39 40 42 43 51 52 53 54 61 62 69 70 71 75 82 98 99 102 107 113 114 121 123 126 130 131 133 136 138 139 141 144 145 148 155 158 159 167 171 174 177 180 182 186 188 190 192 194 195 205 207 208 212 221 224 230 239 241 242 248 249 253 254 255 257 258 262 266 270 272 277 281 287 288 289 290 298 302 309 310 314 315 316 318 322 337 342 346 347 351 352 356 360 367 368 369 371 372 375 376 377 386 388 400
   * - C (log_read)
     - axi (23): 4 7 25 27 58 59 72 113 125 131 152 178 246 282 286 294 308 332 343 350 353 375 376; random (5): 11 29 99 107 194
     - axi (33): 48 62 68 71 78 83 84 101 106 145 156 157 177 187 198 205 232 262 284 286 287 288 292 305 307 310 321 328 341 343 366 367 371; random (7): 11 29 71 99 126 165 194
   * - D (table_codes)
     - axi (44): 6 12 15 20 23 32 56 60 69 78 97 103 112 121 123 138 169 191 192 194 195 202 206 211 213 220 221 251 260 274 281 284 288 291 300 301 317 342 357 364 366 367 392 395
     - axi (180): 1 6 9 10 12 15 19 20 21 23 26 29 31 32 39 43 48 51 54 55 56 60 66 68 69 75 76 77 78 79 82 85 88 92 93 94 96 97 100 102 103 104 107 108 112 114 115 117 118 119 121 122 123 127 128 129 130 134 136 137 138 141 145 146 147 149 150 151 158 159 161 163 164 168 169 171 173 175 176 182 185 186 187 188 189 191 192 194 195 201 202 203 204 205 206 211 213 214 215 216 217 220 221 222 223 225 226 227 232 237 239 240 244 245 248 249 250 251 255 259 260 265 267 268 270 271 274 276 277 281 283 284 288 290 291 296 298 301 303 305 306 309 310 312 314 316 317 319 320 321 323 324 325 326 327 328 336 338 342 351 357 359 361 364 366 367 370 372 377 379 384 386 387 389 392 393 395 396 398 400
   * - E (release_bound)
     - none
     - none

Failures of a variant on seeds that pass on release 1.1:

- A+B+C: axi (109): 1 9 21 31 39 51 54 55 66 68 76 77 79 85 88 92 93 94 96 100 102 104 107 108 115 117 118 119 122 127 128 129 130 134 137 145 146 147 149 150 151 159 161 163 168 171 173 175 176 182 185 187 188 189 201 203 204 205 214 215 216 217 222 223 226 227 232 237 239 240 244 245 249 250 255 259 265 267 268 270 277 283 290 296 298 303 305 306 309 312 316 319 321 324 327 328 336 338 372 377 379 384 386 387 389 393 396 398 400
- B+C+D+E: expiry (27): 2 16 26 28 41 59 79 97 106 123 136 144 156 171 174 187 239 253 281 324 332 333 335 338 342 367 375
- A+C+D+E: axi (67): 28 30 33 36 39 42 51 52 54 61 62 71 98 102 107 126 130 133 139 144 145 148 155 159 167 171 174 177 182 188 205 207 208 224 230 239 241 249 253 254 255 257 258 266 270 272 277 289 290 298 302 309 315 316 318 322 337 346 347 352 360 371 372 377 386 388 400
- A+B+D+E: axi (20): 62 68 71 83 84 101 106 145 157 177 187 198 205 232 292 305 321 328 341 371; random (3): 71 126 165
- A+B+C+E: axi (109): 1 9 21 31 39 51 54 55 66 68 76 77 79 85 88 92 93 94 96 100 102 104 107 108 115 117 118 119 122 127 128 129 130 134 137 145 146 147 149 150 151 159 161 163 168 171 173 175 176 182 185 187 188 189 201 203 204 205 214 215 216 217 222 223 226 227 232 237 239 240 244 245 249 250 255 259 265 267 268 270 277 283 290 296 298 303 305 306 309 312 316 319 321 324 327 328 336 338 372 377 379 384 386 387 389 393 396 398 400
